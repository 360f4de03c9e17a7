import functools
import operator
from pathlib import Path

import pytest

from kkdpi import frames, rules
from kkdpi.model import Context, Engine, Model


def image(classes=(), first=0, predecessor=(), trigger=(), sticky=0, init=0):
    words = [0] * rules.IMAGE_WORDS
    for byte, position in classes:
        words[2 * byte + position // 32] |= 1 << position % 32
    for position, state in predecessor:
        words[512 + position] |= 1 << state
    for state, position in trigger:
        words[576 + 2 * state + position // 32] |= 1 << position % 32
    words[640], words[641] = first & 0xFFFFFFFF, first >> 32
    words[642], words[643] = sticky, init
    return words


def test_step_chains_and_token_starts():
    # "ab" at positions 33 and 34 across the word boundary, started by sticky state 3
    words = image(classes=[(ord("a"), 33), (ord("b"), 34)], first=1 << 33, predecessor=[(33, 3)],
                  trigger=[(16, 34)], sticky=1 << 3, init=1 << 3)
    _, state, accepts = Engine(words).scan(0, 1 << 3, b"abxabb")
    assert accepts == [0, 1, 0, 0, 1, 0]
    assert state == 1 << 3


def test_step_non_sticky_init_enables_first_byte_only():
    words = image(classes=[(ord("a"), 0)], first=1, predecessor=[(0, 5)], trigger=[(16, 0)], init=1 << 5)
    _, state, accepts = Engine(words).scan(0, 1 << 5, b"aaa")
    assert accepts == [1, 0, 0]
    assert state == 0


def test_step_position_zero_has_no_chain_input():
    words = image(classes=[(ord("a"), 0), (ord("a"), 1)], first=0b10, predecessor=[(1, 0)], trigger=[(17, 0), (18, 1)],
                  sticky=1, init=1)
    _, _, accepts = Engine(words).scan(0, 1, b"aa")
    assert accepts == [0b100, 0b100]


def test_step_chain_ignores_states():
    # position 1 is chained, so an enabling state alone must not start it
    words = image(classes=[(ord("a"), 0), (ord("b"), 1)], first=0b01, predecessor=[(0, 0), (1, 0)],
                  trigger=[(16, 1)], sticky=1, init=1)
    _, _, accepts = Engine(words).scan(0, 1, b"bab")
    assert accepts == [0, 0, 1]


def test_generation_starts_at_one_and_skips_zero():
    model = Model(rules.compile_rules(rules.parse_rules("0 r a")).words)
    assert model.generation == 1
    model.generation = 0xFFFFFFFF
    model.link_restart()
    assert model.generation == 1
    model.commit(model.engine and rules.compile_rules(rules.parse_rules("0 r b")).words)
    assert model.generation == 2


def test_sequence_wraps_and_counts_bad_frames():
    model = Model(rules.compile_rules(rules.parse_rules("0 r a")).words)
    model.sequence = 0xFFFE
    assert model.frame(1, b"x").sequence == 0xFFFE
    assert model.frame(1, b"x", crc_good=False).sequence == 0xFFFF
    assert model.frame(1, b"x").sequence == 0


def test_flow_offset_wraps():
    model = Model(rules.compile_rules(rules.parse_rules("0 r a")).words)
    model.contexts[9] = Context(state=model.engine.init, flow_offset=0xFFFFFFFE, generation=model.generation)
    verdict = model.frame(9, b"xxxa")
    assert verdict.flow_offset == 2 and verdict.status == 0 and verdict.first_offset == 3


def test_frame_error_leaves_context_untouched():
    model = Model(rules.compile_rules(rules.parse_rules("0 r abc")).words)
    model.frame(4, b"ab", flow_start=True)
    before = model.contexts[4]
    verdict = model.frame(4, b"c", flow_start=True, crc_good=False)
    assert model.contexts[4] is before
    assert verdict == frames.Verdict(sequence=1, status=frames.FRAME_ERROR, context=4, length=1)
    assert model.frame(4, b"c").first_valid


def test_store_clears_poison_and_takes_generation():
    model = Model(rules.compile_rules(rules.parse_rules("0 r a")).words)
    model.poison(3)
    assert model.frame(3, b"a").status == frames.CONTEXT_ERROR
    assert model.contexts[3].poisoned is False and model.contexts[3].generation == 1
    assert model.frame(3, b"a").status == 0


def test_reset_domains():
    model = Model(rules.compile_rules(rules.parse_rules("0 r a")).words)
    model.frame(1, b"a")
    for domain, restarts in (("sdram", False), ("reg", False), ("rx", True), ("tx", True), ("core", True)):
        generation, sequence = model.generation, model.sequence
        model.reset(domain)
        assert (model.generation != generation) == restarts
        assert model.sequence == (0 if restarts else sequence)
    with pytest.raises(ValueError, match="unknown reset domain"):
        model.reset("ref")


def test_host_frame_words():
    model = Model(rules.compile_rules(rules.parse_rules("0 r bc")).words)
    verdict = model.host_frame(frames.encode_frame(0x2A, b"abcd", flow_start=True))
    assert (verdict.status, verdict.first_offset, verdict.length, verdict.context) == (frames.FLOW_START, 2, 4, 0x2A)
    bad = model.host_frame(frames.encode_frame(0x2A, b"abcd", corrupt_crc=True))
    assert bad.status == frames.FRAME_ERROR


def test_image_size_is_checked():
    with pytest.raises(ValueError, match="643 words"):
        Engine([0] * 643)


# windows

def events(words, *entries):
    words[644] = len(entries)
    for number, (position, state, closes) in enumerate(entries):
        words[645 + number] = position | (0 if state is None else state << 17 | 1 << 21)
        words[677 + number] = closes
    return words


def gated_a(*entries):
    # rule 0 is "a", started by sticky state 3 that only an event sets
    words = image(classes=[(ord("a"), 0)], first=1, predecessor=[(0, 3)], trigger=[(16, 0)], sticky=1 << 3)
    return events(words, *entries)


def compile_words(text):
    return rules.compile_rules(rules.parse_rules(text)).words


def test_event_is_taken_with_the_byte_before_its_position():
    engine = Engine(gated_a((5, 3, 0)))
    positions, state, next_event, closed, accepts = engine.scan_events(0, 0, b"aaaaaaaa")
    assert accepts == [0, 0, 0, 0, 0, 1, 1, 1]
    assert (state & 0xFFFF, next_event, closed) == (1 << 3, 1, 0)


def test_accept_is_closed_after_the_last_byte_of_the_window():
    engine = Engine(gated_a((2, 3, 0), (5, None, 1)))
    _, _, next_event, closed, accepts = engine.scan_events(0, 0, b"aaaaaaa")
    assert accepts == [0, 0, 1, 1, 1, 0, 0]
    assert (next_event, closed) == (2, 1)


def test_events_on_consecutive_bytes():
    engine = Engine(gated_a((1, None, 0b10), (2, 3, 0), (3, None, 0b100), (4, None, 1)))
    trace = []
    positions, state, next_event, closed = 0, 0, 0, 0
    for flow_offset in range(6):
        positions, state, next_event, closed, accepts = engine.scan_events(
            positions, state, b"a", flow_offset, next_event, closed)
        trace.append((accepts[0], next_event, closed))
    assert trace == [(0, 1, 0b10), (0, 2, 0b10), (1, 3, 0b110), (1, 4, 0b111), (0, 4, 0b111), (0, 4, 0b111)]


def test_event_position_is_compared_modulo_two_to_the_32():
    engine = Engine(gated_a((1, 3, 0)))
    _, _, next_event, _, accepts = engine.scan_events(0, 0, b"aaaa", flow_offset=0xFFFFFFFE)
    assert accepts == [0, 0, 0, 1] and next_event == 1


def test_events_past_the_count_are_ignored():
    words = gated_a((5, 3, 0))
    words[646], words[678] = 2 | 3 << 17 | 1 << 21, 1
    _, _, next_event, closed, accepts = Engine(words).scan_events(0, 0, b"aaaaaaaa")
    assert accepts == [0, 0, 0, 0, 0, 1, 1, 1] and (next_event, closed) == (1, 0)


def test_event_count_above_the_table_is_rejected():
    words = gated_a()
    words[644] = 33
    with pytest.raises(ValueError, match="33 events"):
        Engine(words)


def test_release_layout_has_no_events():
    words = gated_a((1, 3, 0))
    engine = Engine(words[:644])
    assert engine.event_count == 0
    assert engine.scan(0, 0, b"aaa")[2] == [0, 0, 0]
    assert Engine(words).scan(0, 0, b"aaa")[2] == [0, 1, 1]


def test_context_word_two_holds_the_window_fields():
    context = Context(generation=0x89ABCDEF, poisoned=True, next_event=32, closed=0xFFFF)
    assert context.words()[2] == 0x89ABCDEF | 1 << 32 | 32 << 33 | 0xFFFF << 39
    assert context.words()[2] >> 55 == 0
    assert Context(next_event=5, closed=0b1001).words()[2] == 5 << 33 | 0b1001 << 39


def test_offset_event_reaches_a_packet_carried_over():
    # the event at 100 is taken with the last byte of the first packet
    model = Model(compile_words("0 get@offset=100 GET\\x20"))
    model.frame(7, b"GET " * 25, flow_start=True)
    assert (model.contexts[7].next_event, model.contexts[7].flow_offset) == (1, 100)
    verdict = model.frame(7, b"GET /index")
    assert (verdict.first_valid, verdict.first_offset, verdict.match_count) == (True, 3, 1)


def test_depth_closes_across_packets():
    model = Model(compile_words("3 d@offset=10,depth=8 abc"))
    assert model.frame(2, b"x" * 12 + b"ab", flow_start=True).match_count == 0
    assert model.frame(2, b"c").first_offset == 0
    assert model.contexts[2].closed == 0

    # the window ends at flow byte 17
    verdict = model.frame(2, b"abc")
    assert (verdict.first_offset, verdict.match_count) == (2, 1)
    assert (model.contexts[2].next_event, model.contexts[2].closed) == (2, 1 << 3)
    assert model.frame(2, b"abc").match_count == 0


def test_empty_payload_keeps_the_window_state():
    engine = Engine(gated_a((2, 3, 0), (5, None, 1)))
    assert engine.scan_events(7, 1 << 3, b"", 4, 1, 0) == (7, 1 << 3, 1, 0, [])


@pytest.mark.parametrize("restart", ["flow_start", "link_restart", "commit", "poison"])
def test_restarts_begin_at_event_zero(restart):
    words = compile_words("0 late@offset=3,depth=2 a")
    model = Model(words)
    model.frame(5, b"aaaaaa", flow_start=True)
    assert (model.contexts[5].next_event, model.contexts[5].closed) == (2, 1)
    if restart == "link_restart":
        model.link_restart()
    elif restart == "commit":
        model.commit(words)
    elif restart == "poison":
        model.poison(5)
    verdict = model.frame(5, b"aaaaaa", flow_start=restart == "flow_start")
    assert (verdict.first_offset, verdict.match_count) == (3, 2)


def test_evicted_poisoned_context_has_no_window_state():
    model = Model(compile_words("0 late@offset=3,depth=2 a"))
    model.frame(5, b"aaaaaa", flow_start=True)
    model.inject("writeback", 5, [(2, 0), (2, 1)])
    stored = model.contexts[5]
    assert (stored.poisoned, stored.next_event, stored.closed) == (True, 0, 0)
    assert model.frame(5, b"aaaaaa").status == frames.CONTEXT_ERROR


def test_window_fields_are_under_the_context_ecc():
    model = Model(compile_words("0 late@offset=3,depth=2 a"))
    model.frame(5, b"aaa", flow_start=True)

    # bits 33 and 40 of word 2 are x[0] and K[1]
    model.inject("fill", 5, [(2, 33)])
    verdict = model.frame(5, b"aaaa")
    assert (verdict.status, verdict.first_offset, verdict.match_count) == (frames.ECC_CORRECTED, 0, 2)
    model.inject("fill", 5, [(2, 33), (2, 40)])
    verdict = model.frame(5, b"aaaa")
    assert (verdict.status, verdict.first_offset, verdict.match_count) == (frames.CONTEXT_ERROR, 3, 1)


def test_release_layout_commit_drops_the_old_events():
    # free state 1 is the gated start of the first image and a follow state of the second
    model = Model(compile_words("0 plain abc\n1 gated@offset=100 xyz"))
    second = compile_words("0 split (ab|xy)cdefgh")
    assert [s.kind for s in rules.compile_rules(rules.parse_rules("0 split (ab|xy)cdefgh")).states[:2]] == ["always", "follow"]
    model.commit(second[:644])
    assert model.frame(1, b"x" * 99 + b"cdefgh", flow_start=True).match_count == 0


def test_windowed_flow_scans_alike_in_any_split():
    import random
    words = rules.compile_file(Path(__file__).resolve().parents[1] / "cases" / "windows.rules").words
    engine = Engine(words)
    rng = random.Random(11)
    pieces = [b"GET ", b"POST ", b"Host: ", b"\x7fELF", b"abcdefgh", b"xycdefgh", b"abcbcd", b"k", b"mm",
              b"cmd.exe", b"q123r", b"0123456789", b"z"]
    matched = 0
    for _ in range(60):
        flow = b"".join(rng.choice(pieces) for _ in range(rng.randint(1, 90)))
        expected = engine.scan(0, engine.init, flow)[2]
        model = Model(words)
        start = 0
        while start < len(flow):
            end = min(len(flow), start + rng.choice([1, 1, 2, 3, 7, 16, 40, 100]))
            verdict = model.frame(3, flow[start:end], flow_start=start == 0)
            accepts = expected[start:end]
            assert verdict.rule_bitmap == functools.reduce(operator.or_, accepts, 0)
            assert verdict.match_count == sum(1 for accept in accepts if accept)
            first = next((offset for offset, accept in enumerate(accepts) if accept), None)
            assert verdict.first_valid == (first is not None)
            if first is not None:
                assert verdict.first_offset == first
            start = end
        matched |= functools.reduce(operator.or_, expected, 0)
    assert matched == 0x7FF
