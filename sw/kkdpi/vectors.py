import argparse
import copy
import random
import sys
from dataclasses import dataclass, field, replace
from pathlib import Path

from . import frames, rules
from .model import Model

REPOSITORY = Path(__file__).resolve().parents[2]
CASES = REPOSITORY / "tests" / "cases"
WAYS = 4
SETS = 512
INGRESS_BLOCKS = 768


class ScenarioError(ValueError):
    pass


@dataclass
class Scenario:
    rules: str = "basic.rules"
    second_rules: str = "alternate.rules"
    frames: int = 100
    sizes: object = 64
    flows: int = 6
    layout: str = "spread"
    order: str = "random"
    flow_start: float = 0.2
    bad_crc: float = 0.0
    burst: int = 1
    cold_fraction: float = 0.0
    phases: list = field(default_factory=list)
    scripted: str = ""
    expect: list = field(default_factory=list)
    in_ci: bool = True
    heavy_flows: int = 0
    heavy_share: float = 0.0
    heavy_rate: float = 0.0
    flow_limit: bool = False
    commit_at: float = 0.0
    windows: bool = False
    cut_plans: tuple = ("rotate",)
    cold_sets: int = 0
    cold_tags: int = WAYS + 1


RESET_PHASES = ["reset rx", "reset tx", "reset core", "reset sdram", "reset reg", "link_restart", "commit", "poison"]
SHORT64 = Scenario(frames=160, sizes=64, flows=6, bad_crc=0.06, expect=["bad_crc", "match", "restarted"])
SHORT512 = Scenario(frames=48, sizes=512, flows=5, bad_crc=0.05, expect=["bad_crc", "match"])
SAMEFLOW = Scenario(frames=96, sizes=[1, 7, 64, 200], flows=2, burst=12, flow_start=0.0, expect=["match", "back_to_back"])
ONESET = Scenario(frames=160, sizes=64, flows=8, layout="collide", flow_start=0.1, expect=["match", "one_set"])
DR01 = Scenario(rules="dr01.rules", frames=120, sizes=[1, 2, 3, 5, 8, 13], flows=4, flow_start=0.0, scripted="dr01",
                expect=["cross_packet"])


def _single_reset(domain):
    return Scenario(frames=40, sizes=[16, 64, 300], flows=6, bad_crc=0.03, phases=[f"reset {domain}"],
                    expect=["match", "restarted"])


SCENARIOS = {
    "short64": SHORT64,
    "short512": SHORT512,
    "mixed": Scenario(frames=80, sizes="random", flows=8, bad_crc=0.04, expect=["bad_crc", "match"]),
    "sameflow": SAMEFLOW,
    "oneset": ONESET,
    "dr01": DR01,
    "resets": Scenario(frames=20, sizes=[32, 64, 100], flows=4, bad_crc=0.05, phases=RESET_PHASES,
                       expect=["match", "restarted", "context_error"]),
    "traffic_64": SHORT64,
    "traffic_512": SHORT512,
    "same_flow_burst": SAMEFLOW,
    "set_conflict": ONESET,
    "split_token": DR01,
    "bad_crc": Scenario(frames=120, sizes=[1, 64, 333], flows=5, bad_crc=0.3, expect=["bad_crc", "match"]),
    "dr02_forwarding": Scenario(frames=160, sizes=[1, 2, 4, 8], flows=3, layout="collide", burst=8,
                                expect=["match", "back_to_back"]),
    "dr03_interleave": Scenario(frames=120, sizes=[8, 64], flows=2, order="round_robin", flow_start=0.0,
                                expect=["match", "interleaved"]),
    "dr05_move": Scenario(frames=120, sizes=[16, 64, 512, 1500], flows=10, order="round_robin", flow_start=0.0,
                          expect=["match"]),
    "poison": Scenario(frames=30, sizes=[16, 64], flows=4, phases=["poison", "poison"], expect=["context_error"]),
    "commit": Scenario(frames=40, sizes=[16, 64, 200], flows=5, phases=["commit", "recommit"],
                       expect=["match", "restarted"]),
    "link_restart": Scenario(frames=40, sizes=[16, 64, 200], flows=5, bad_crc=0.03,
                             phases=["link_restart", "link_restart"], expect=["match", "restarted"]),
    "reset_rx": _single_reset("rx"),
    "reset_tx": _single_reset("tx"),
    "reset_core": _single_reset("core"),
    "reset_sdram": replace(_single_reset("sdram"), expect=["match"]),
    "reset_reg": replace(_single_reset("reg"), expect=["match"]),
    "ecc_store": Scenario(frames=30, sizes=[16, 64, 200], flows=5, phases=["ecc store"],
                          expect=["match", "context_error", "ecc_corrected"]),
    "ecc_writeback": Scenario(frames=30, sizes=[16, 64], flows=5, phases=["ecc writeback", "ecc writeback"],
                              expect=["match", "context_error"]),
    "ecc_fill": Scenario(frames=30, sizes=[16, 64, 200], flows=5, phases=["ecc fill", "ecc fill"],
                         expect=["match", "context_error", "ecc_corrected"]),
    "rate64": Scenario(frames=20000, sizes=64, flows=1024, layout="even", cold_fraction=0.125, flow_start=0.0,
                       in_ci=False),
    "rate512": Scenario(frames=4000, sizes=512, flows=0, cold_fraction=1.0, flow_start=0.0, in_ci=False),
    "rate_nine_flows": Scenario(frames=20000, sizes=64, flows=8, heavy_flows=9, heavy_share=0.097,
                                cold_fraction=0.125, commit_at=0.25, expect=["match", "restarted", "cross_packet"],
                                in_ci=False),
    "rate_flow_limit": Scenario(frames=5000, sizes="random", flows=200, heavy_flows=6, heavy_rate=0.1,
                                flow_limit=True, cold_fraction=0.125, commit_at=0.5,
                                expect=["match", "restarted", "cross_packet"], in_ci=False),
    "rate64_windows": Scenario(rules="windows_rates.rules", second_rules="windows_rates_second.rules", windows=True,
                               cut_plans=("whole",), frames=20000, sizes=64, flows=128, layout="even",
                               cold_fraction=0.125, cold_sets=32, flow_start=0.0, commit_at=0.5,
                               expect=["match", "restarted", "cross_packet", "window_first", "window_middle",
                                       "window_last", "carried_at_event", "window_evicted"], in_ci=False),
    "rate512_windows": Scenario(rules="windows_rates.rules", second_rules="windows_rates_second.rules", windows=True,
                                cut_plans=("whole",), frames=8192, sizes=512, flows=0, cold_fraction=1.0,
                                cold_sets=96, flow_start=0.0, commit_at=0.5,
                                expect=["match", "restarted", "cross_packet", "window_first", "window_middle",
                                        "window_last", "window_evicted"], in_ci=False),
    "windows_edges": Scenario(rules="windows_edges.rules", windows=True, frames=240, sizes=[8, 24, 64, 150], flows=6,
                              burst=3, flow_start=0.1, expect=["match", "window_relations"]),
    "windows_carry": Scenario(rules="windows_edges.rules", windows=True, cut_plans=("first",), frames=80, sizes=[16, 64],
                              flows=7, layout="collide", burst=10, flow_start=0.1, scripted="carry",
                              expect=["match", "carried_at_event"]),
    "windows_consecutive": Scenario(rules="windows_consecutive.rules", windows=True,
                                    cut_plans=("single", "rotate"), frames=200, sizes=[1, 3, 8, 30], flows=5,
                                    burst=6, flow_start=0.15,
                                    expect=["match", "window_relations", "carried_at_event"]),
    "windows_release10": Scenario(rules="windows_gated.rules", second_rules="dr01.rules", windows=True, frames=40,
                                  sizes=[16, 64, 150], flows=5, phases=["commit release10", "recommit"],
                                  expect=["match", "restarted"]),
    "windows_evict": Scenario(rules="windows_edges.rules", windows=True, frames=140, sizes=[16, 48, 100], flows=7,
                              layout="collide", order="round_robin", flow_start=0.3,
                              expect=["match", "window_evicted"]),
    "windows_commit": Scenario(rules="windows_edges.rules", second_rules="windows_second.rules", windows=True, frames=80,
                               sizes=[16, 64, 120], flows=5, phases=["commit", "recommit"],
                               expect=["match", "restarted", "commit_mid_window"]),
    "windows_poison": Scenario(rules="windows_edges.rules", windows=True, frames=60, sizes=[16, 64], flows=4,
                               phases=["poison", "poison"],
                               expect=["context_error", "error_in_window", "start_in_window"]),
    "windows_ecc": Scenario(rules="windows_edges.rules", windows=True, frames=60, sizes=[16, 64, 120], flows=5,
                            phases=["ecc window"],
                            expect=["match", "context_error", "ecc_corrected"]),
    "windows_refuse_count": Scenario(rules="windows_edges.rules", second_rules="windows_second.rules", windows=True,
                                     frames=60, sizes=[16, 64, 120], flows=5,
                                     phases=["refuse count_33", "refuse count_63", "commit"],
                                     expect=["match", "restarted", "refused_in_window"]),
    "windows_refuse_position": Scenario(rules="windows_edges.rules", second_rules="windows_far.rules", windows=True,
                                        frames=24, sizes=[16, 64, 120], flows=4,
                                        phases=["refuse position_0", "refuse position_131071", "refuse equal",
                                                "refuse descending", "refuse zero_inside", "refuse zero_tail",
                                                "commit past_count", "commit full_table"],
                                        expect=["match", "restarted", "refused_in_window"]),
    "windows_full_table": Scenario(rules="windows_far.rules", frames=20, sizes=[16, 64, 120], flows=4,
                                   scripted="full_table", expect=["match", "far_window"]),
    "restart_drain": Scenario(frames=56, sizes=[1500, 2048], flows=5, flow_start=0.1, scripted="restart_drain",
                              expect=["bad_crc", "match"]),
    "reg_reset_commit_end": Scenario(rules="windows_edges.rules", second_rules="windows_second.rules", windows=True,
                                     frames=40, sizes=[16, 64, 120], flows=5,
                                     phases=["commit reg_reset@-1", "recommit reg_reset@0", "commit reg_reset@1"],
                                     expect=["match", "restarted"]),
    "commit_core_reset": Scenario(frames=16, sizes=[500, 900], flows=10, order="round_robin",
                                  phases=["commit core_reset", "recommit core_reset"] * 12, expect=["match", "restarted"]),
    "mover_core_reset": Scenario(frames=8, sizes=64, flows=0, cold_fraction=1.0, cold_sets=8, cold_tags=2 * WAYS,
                                 flow_start=0.0, phases=["reset core"] * 9, expect=["restarted"]),
    "mover_link_restart": Scenario(frames=8, sizes=64, flows=0, cold_fraction=1.0, cold_sets=8, cold_tags=2 * WAYS,
                                   flow_start=0.0, phases=["reset rx"] * 33, expect=["restarted"]),
    "xcheck_evict": Scenario(frames=0, flows=WAYS + 1, layout="collide", flow_start=0.0, scripted="evict",
                             expect=["one_set", "cross_packet", "restarted", "bad_crc"], in_ci=False),
    "netlist_windows": Scenario(rules="windows_edges.rules", windows=True, frames=40, sizes=[64, 150], flows=2,
                                burst=3, flow_start=0.0, expect=["match"], in_ci=False),
}


# traffic

class FlowStream:
    def __init__(self, rng, examples, anchored=()):
        self.rng = rng
        self.examples = examples
        self.anchored = anchored
        self.pending = b""
        self.started = False

    def fresh(self):
        return FlowStream(self.rng, self.examples, self.anchored)

    # a fresh flow sometimes opens with an anchored rule's example, the only place it can match
    def restart(self):
        self.started = True
        self.pending = b""
        if self.anchored and self.rng.random() < 0.5:
            self.pending = self.rng.choice(self.anchored)()

    def take(self, size):
        while len(self.pending) < size:
            choice = self.rng.random()
            if choice < 0.35 and self.examples:
                self.pending += self.rng.choice(self.examples)()
            elif choice < 0.7:
                self.pending += bytes(self.rng.choice(b"abcdefghxyz0123456789 ./") for _ in range(self.rng.randint(1, 12)))
            else:
                self.pending += bytes(self.rng.randrange(256) for _ in range(self.rng.randint(1, 24)))
        payload, self.pending = self.pending[:size], self.pending[size:]
        return payload


def _examples(rng, rule_list, anchored):
    makers = []
    for rule in rule_list:
        is_anchored, node = rules.parse_pattern(rule.pattern)
        if is_anchored == anchored:
            makers.append(lambda node=node: rules.example(node, rng))
    return makers


def _stream(rng, rule_list):
    return FlowStream(rng, _examples(rng, rule_list, False), _examples(rng, rule_list, True))


# windowed traffic

FILLER = b"ijlnopstuvw.-_ "


def image_events(words):
    """Event positions of an image, in table order. A release 1.0 image has none."""
    if len(words) <= rules.EVENT_COUNT_WORD:
        return []
    count = min(words[rules.EVENT_COUNT_WORD] & 0x3F, rules.EVENTS)
    return [words[rules.EVENT_POSITION_BASE + entry] & 0x1FFFF for entry in range(count)]


class WindowStream:
    """A flow's bytes by flow position, with rule examples planted next to window boundaries
    and packets cut around the image's event positions.

    A pass over the windows starts each example on the offset or on the byte before it, and
    ends it on the last byte of the depth or on the byte after it, in turn. Under the rotate
    plan a pass also puts every event on the first, the last or a middle byte of its packet.
    The passes of all flows are counted together, so that a few flows see every choice."""

    def __init__(self, rng, windows, events, plans, passes=None):
        self.rng = rng
        self.windows = windows
        self.events = sorted(events)
        self.plans = plans
        self.passes = passes if passes is not None else [0]
        self.started = False
        self.position = 0
        self.data = bytearray()
        self.cuts = []
        self.middle = False

    def fresh(self):
        return WindowStream(self.rng, self.windows, self.events, self.plans, self.passes)

    @property
    def spent(self):
        return self.started and self.position > self.events[-1] + 8

    def restart(self, plan=None):
        number = self.passes[0]
        self.passes[0] += 1
        self.started = True
        self.position = 0
        self.data = self._planted(number % 4)
        plan = plan or self.plans[number % len(self.plans)]
        relation = number // len(self.plans) % 3
        self.middle = plan == "rotate" and relation == 2
        self.cuts = []
        if plan == "first" or (plan == "rotate" and relation == 0):
            self.cuts = list(self.events)
        elif plan == "rotate" and relation == 1:
            self.cuts = [position + 1 for position in self.events]
        elif plan == "single":
            self.cuts = sorted({cut for position in self.events for cut in (position - 1, position, position + 1)})

    def take(self, size):
        end = self.position + size
        end = next((cut for cut in self.cuts if self.position < cut < end), end)

        # a packet that would end on an event or the byte after it runs on past them
        while self.middle and any(end in (position, position + 1) for position in self.events):
            end += 1
        while len(self.data) < end:
            if self.rng.random() < 0.3:
                self.data += self.rng.choice(self.windows)[0]()
            else:
                self.data += bytes(self.rng.choice(FILLER) for _ in range(self.rng.randint(1, 12)))
        payload = bytes(self.data[self.position:end])
        self.position = end
        return payload

    def _planted(self, group):
        length = (self.events[-1] if self.events else 0) + 64
        data = bytearray(self.rng.choice(FILLER) for _ in range(length))
        used = bytearray(length)
        plants = []
        for maker, offset, depth in self.windows:
            if offset:
                plants.append((maker, offset - group % 2, False))
            if depth is not None:
                plants.append((maker, offset + depth - 1 + group // 2 % 2, True))
        self.rng.shuffle(plants)
        for maker, _, _ in self.windows:
            plants.append((maker, self.rng.randrange(length), False))

        for maker, where, ends_there in plants:
            example = maker()
            start = where - len(example) + 1 if ends_there else where
            if start < 0 or start + len(example) > length or any(used[start:start + len(example)]):
                continue
            data[start:start + len(example)] = example
            used[start:start + len(example)] = bytes([1]) * len(example)
        return data


def _window_stream(rng, rule_list, image, plans):
    windows = []
    for rule in rule_list:
        _, node = rules.parse_pattern(rule.pattern)
        windows.append((lambda node=node: rules.example(node, rng), rule.offset, rule.depth))
    return WindowStream(rng, windows, image_events(image), plans)


def _start_position(record):
    return (record[4].flow_offset - len(record[1])) & 0xFFFFFFFF


def _inside(offset, events):
    return bool(events) and min(events) <= offset < max(events)


def _contexts(rng, scenario, count, limit):
    tags = max(1, limit // SETS)
    if scenario.layout == "spread":
        return rng.sample(range(limit), count)
    if scenario.layout == "even":
        if count > limit:
            raise ScenarioError(f"{count} flows do not fit in {limit} contexts")
        ranks = rng.sample(range(tags), -(-count // SETS))
        return [(ranks[n // SETS] << 9) | ((n % SETS) ^ ranks[n // SETS]) for n in range(count)]
    if scenario.layout == "collide":
        if count > tags:
            raise ScenarioError(f"{count} flows cannot share one set within {limit} contexts")
        target = rng.randrange(min(SETS, limit))
        return [(tag << 9) | (target ^ tag) for tag in rng.sample(range(tags), count)]
    raise ScenarioError(f"unknown context layout {scenario.layout!r}")


def set_members(context, limit):
    return [(tag << 9) | (cache_set(context) ^ tag) for tag in range(max(1, limit // SETS))
            if (tag << 9) | (cache_set(context) ^ tag) < limit]


def cache_set(context):
    return (context & 0x1FF) ^ (context >> 9)


def _size(rng, sizes):
    if sizes == "random":
        return rng.randint(1, frames.MAX_LENGTH)
    if isinstance(sizes, int):
        return sizes
    return rng.choice(sizes)


# RULE_STATUS of a refused commit
REFUSED = 1 << 8
COUNT_ABOVE_32 = 1 << 9
POSITION_OUT_OF_RANGE = 1 << 10
POSITIONS_NOT_ASCENDING = 1 << 11
LAST_POSITION = 131070


def refusal(words):
    """The cause bits that the event check at commit gives an image, 0 if it passes."""
    if len(words) <= rules.EVENT_COUNT_WORD:
        return 0
    count = words[rules.EVENT_COUNT_WORD] & 0x3F
    positions = [words[rules.EVENT_POSITION_BASE + entry] & 0x1FFFF for entry in range(min(count, rules.EVENTS))]
    cause = COUNT_ABOVE_32 if count > rules.EVENTS else 0
    if any(position == 0 or position > LAST_POSITION for position in positions):
        cause |= POSITION_OUT_OF_RANGE
    if any(later <= earlier for earlier, later in zip(positions, positions[1:])):
        cause |= POSITIONS_NOT_ASCENDING
    return cause | REFUSED if cause else 0


def with_positions(words, positions, count=None):
    """The image with its event positions replaced. Entries added beyond the image's own
    set nothing and close nothing, and the count is the number of positions unless given."""
    words = list(words)
    own = words[rules.EVENT_COUNT_WORD] & 0x3F
    for entry, position in enumerate(positions):
        address = rules.EVENT_POSITION_BASE + entry
        words[address] = (words[address] & ~0x1FFFF if entry < own else 0) | position
    words[rules.EVENT_COUNT_WORD] = len(positions) if count is None else count
    return words


def _closing_image(words):
    """The image with one event at flow byte 1 that closes every rule, so that a flow
    reports nothing beyond its first byte."""
    words = with_positions(words, [1])
    words[rules.EVENT_MASK_BASE] = 0xFFFF
    return words


class Writer:
    def __init__(self, model, name, image):
        self.model = model
        self.name = name
        self.model_image = image
        self.image = image
        self.lines = []
        self.verdicts = []
        self.records = []
        self.events = []
        self.found = set()
        self.stale = None
        self.unshifted = set()

    def frame(self, context, payload, flow_start=False, bad_crc=False):
        verdict = self.model.frame(context, payload, flow_start, crc_good=not bad_crc)
        self.lines.append(f"{int(flow_start)} {context:05x} {len(payload)} {int(bad_crc)} {payload.hex()}")
        self.verdicts.append(frames.encode_verdict(verdict))
        self.records.append((context, payload, flow_start, bad_crc, verdict))
        self.events.append(image_events(self.image))
        return verdict

    def commit(self, name, words):
        self.phase("commit", name)
        self.model.commit(words)
        self.image = words

    def phase(self, action, argument=None):
        self.lines.append(f"phase {action}" + (f" {argument}" if argument is not None else ""))

    # The testbench writes CONTROL once the given number of the phase's frames have
    # started, and expects the cause bits of RULE_STATUS written after the second @.
    def refuse(self, name, words, after, cause):
        if refusal(words) != cause:
            raise ScenarioError(f"{self.name}: {name} is refused with {refusal(words):#05x}, not {cause:#05x}")
        self.phase("refuse", f"{name}@{after}@{cause:03x}")
        engine, generation = self.model.engine, self.model.generation
        status = self.model.commit(words)
        if status & 0xF00 != cause or self.model.engine is not engine or self.model.generation != generation:
            raise ScenarioError(f"{self.name}: the model takes {name} or reports {status:#05x}, "
                                f"the event check gives {cause:#05x}")

    # a reg reset asserted the given number of reg cycles after commit_busy falls, or in its last cycle at -1
    def commit_reg_reset(self, name, words, cycles):
        self.phase("commit_reg_reset", f"{name}@{cycles}")
        self.model.commit(words)
        self.model.reset("reg")
        self.image = words


def _random_traffic(writer, rng, scenario, count, flows, streams, cold):
    run_flow = None
    run_left = 0
    for number in range(count):

        # cold contexts are cycled through a pool larger than the cache, so each one misses
        if scenario.cold_fraction and rng.random() < scenario.cold_fraction:
            context = cold.pop(0)
            cold.append(context)
        elif scenario.order == "round_robin":
            context = flows[number % len(flows)]
        else:
            if run_left == 0:
                run_flow = rng.choice(flows)
                run_left = rng.randint(1, scenario.burst)
            run_left -= 1
            context = run_flow
        stream = streams.setdefault(context, streams[None].fresh())
        flow_start = rng.random() < (scenario.flow_start if not stream.started else scenario.flow_start / 4)
        flow_start = flow_start or getattr(stream, "spent", False)
        if flow_start or not stream.started:
            stream.restart()
        bad_crc = rng.random() < scenario.bad_crc
        writer.frame(context, stream.take(_size(rng, scenario.sizes)), flow_start, bad_crc)


def _cold_pool(flows, limit):
    taken = set(flows)
    return sorted((n for n in range(limit) if n not in taken), key=lambda n: (n >> 9, cache_set(n)))


def _last_offsets(writer):
    offsets = {}
    for record in writer.records:
        if not record[3]:
            offsets[record[0]] = record[4].flow_offset
    return offsets


def _poison(writer, rng, scenario, streams, limit, flow_start):
    victim = next(record[0] for record in reversed(writer.records) if not record[3])
    if scenario.windows:
        offsets = _last_offsets(writer)
        victim = next((record[0] for record in reversed(writer.records)
                       if not record[3] and _inside(offsets[record[0]], image_events(writer.image))), victim)
    others = [n for n in set_members(victim, limit) if n != victim]
    if len(others) <= WAYS:
        raise ScenarioError(f"{writer.name}: context {victim:05x} has {len(others)} neighbours, too few to evict it")

    # the testbench poisons the SDRAM copy, so the victim's line is first pushed out of its set twice over
    for context in others + others:
        stream = streams.setdefault(context, streams[None].fresh())
        if not stream.started:
            stream.restart()
        writer.frame(context, stream.take(_size(rng, scenario.sizes)))
    writer.phase("poison", f"{victim:05x}")
    writer.model.poison(victim)
    if flow_start or scenario.windows:
        streams[victim].restart()
    verdict = writer.frame(victim, streams[victim].take(_size(rng, scenario.sizes)), flow_start=flow_start)
    wanted = frames.FLOW_START if flow_start else frames.CONTEXT_ERROR
    if verdict.status != wanted:
        raise ScenarioError(f"{writer.name}: poisoned context gives status {verdict.status:#04x}")


# error injection

INJECT_KINDS = ("store", "writeback", "fill")


def injection_argument(kind, context, flips):
    return ":".join([kind, f"{context:05x}"] + [f"{word}.{bit}" for word, bit in flips])


def parse_injection(argument):
    fields = argument.split(":")
    try:
        if fields[0] not in INJECT_KINDS or not 3 <= len(fields) <= 4 or len(fields[1]) != 5:
            raise ValueError
        flips = [tuple(int(part) for part in field.split(".")) for field in fields[2:]]
        context = int(fields[1], 16)
        if any(len(flip) != 2 or not 0 <= flip[0] < 8 or not 0 <= flip[1] < 128 for flip in flips):
            raise ValueError
    except ValueError:
        raise ScenarioError(f"bad injection {argument!r}") from None
    return fields[0], context, flips


def injection_counts(flips):
    """(corrected, uncorrectable) that the testbench expects of one applied injection."""
    valid = {flip for flip in flips if flip[1] < 72}
    if len(valid) == 2 and len({word for word, _ in valid}) == 1:
        return 0, 1
    return int(bool(valid)), 0


def _used(writer, flows):
    return {record[0] for record in writer.records} | set(flows)


def _private_flow(writer, flows, limit, inside=False):
    """A flow that has run and shares its cache set with no other context of the scenario,
    with inside set one whose stored position lies between the image's first and last event."""
    used = _used(writer, flows)
    ran = {record[0] for record in writer.records if not record[3]}
    offsets = _last_offsets(writer)
    for context in flows:
        if inside and not _inside(offsets.get(context, 0), image_events(writer.image)):
            continue
        if context in ran and not any(other in used for other in set_members(context, limit) if other != context):
            return context
    raise ScenarioError(f"{writer.name}: no flow has a cache set to itself")


def _flips(rng, double, same_word=True):
    word = rng.randrange(8)
    first = (word, rng.randrange(72))
    if not double:
        return [first]
    if same_word:
        return [first, (word, rng.choice([bit for bit in range(72) if bit != first[1]]))]
    return [(rng.randrange(4), rng.randrange(72)), (4 + rng.randrange(4), rng.randrange(72))]


def _inject(writer, kind, context, flips):
    writer.phase("inject", injection_argument(kind, context, flips))
    writer.model.inject(kind, context, flips)


def _take(rng, scenario, streams, context):
    stream = streams.setdefault(context, streams[None].fresh())
    if not stream.started:
        stream.restart()
    return stream.take(_size(rng, scenario.sizes))


# Every store injection is followed by a phase that holds only the flow's next
# frame, so that its store is the only one and the next load is not skipped.
def _ecc_store(writer, rng, scenario, streams, flows, limit):
    flow = _private_flow(writer, flows, limit)
    word, bit = _flips(rng, False)[0]
    steps = [
        [(word, bit), (word, 72 + rng.randrange(56))],
        _flips(rng, True),
        _flips(rng, True, same_word=False),
    ]
    for flips in steps:
        _inject(writer, "store", flow, flips)
        writer.frame(flow, _take(rng, scenario, streams, flow))
    writer.phase("inject", "off")
    writer.frame(flow, _take(rng, scenario, streams, flow))

    # a fill injection that finds no miss, then cancelled
    spare = next(n for n in range(limit) if n not in _used(writer, flows))
    _inject(writer, "fill", spare, _flips(rng, False))
    for _ in range(3):
        writer.frame(flow, _take(rng, scenario, streams, flow))
    writer.phase("inject", "cancel")
    writer.model.cancel_injection()


# the victim's set is filled by four new contexts, so the fourth miss evicts it
def _ecc_writeback(writer, rng, scenario, streams, flows, limit, double, flips=None, inside=False):
    victim = _private_flow(writer, flows, limit, inside)
    fresh = [n for n in set_members(victim, limit) if n not in _used(writer, flows)][:WAYS]
    if len(fresh) < WAYS:
        raise ScenarioError(f"{writer.name}: context {victim:05x} has too few free neighbours")
    _inject(writer, "writeback", victim, flips or _flips(rng, double))
    for context in fresh:
        writer.frame(context, _take(rng, scenario, streams, context), flow_start=True)
    writer.phase("inject", "off")
    if double and scenario.windows:
        streams[victim].restart()
    verdict = writer.frame(victim, _take(rng, scenario, streams, victim))
    if bool(verdict.status & frames.CONTEXT_ERROR) != double:
        raise ScenarioError(f"{writer.name}: written-back context gives status {verdict.status:#04x}")


# a context never used before misses into a set with free ways, so its fill is the first
def _ecc_fill(writer, rng, scenario, streams, flows, limit, double):
    used = _used(writer, flows)
    context = next(n for n in range(limit)
                   if not any(member in used for member in set_members(n, limit)))
    _inject(writer, "fill", context, _flips(rng, double))
    verdict = writer.frame(context, _take(rng, scenario, streams, context))
    wanted = frames.CONTEXT_ERROR if double else frames.RESTARTED | frames.ECC_CORRECTED
    if verdict.status != wanted:
        raise ScenarioError(f"{writer.name}: filled context gives status {verdict.status:#04x}")


# Window fields sit in bits 33 to 54 of context word 2, and a code word keeps its
# data bits in place, so these are the code word bits too.
WINDOW_BITS = range(33, 55)


def _window_flips(rng, count):
    return [(2, bit) for bit in rng.sample(WINDOW_BITS, count)]


def _ecc_window(writer, rng, scenario, streams, flows, limit):
    offsets = _last_offsets(writer)
    events = image_events(writer.image)

    # a double error stored with a flow in mid-window, found by its next load
    flow = _private_flow(writer, flows, limit, inside=True)
    _inject(writer, "store", flow, _window_flips(rng, 2))
    writer.frame(flow, _take(rng, scenario, streams, flow))
    writer.phase("inject", "off")
    streams[flow].restart()
    verdict = writer.frame(flow, _take(rng, scenario, streams, flow))
    if verdict.status != frames.CONTEXT_ERROR:
        raise ScenarioError(f"{writer.name}: stored double error gives status {verdict.status:#04x}")

    # a single error on a refill, corrected with the window state kept
    victim = next((context for context in flows if context != flow and _inside(offsets.get(context, 0), events)
                   and not any(other in _used(writer, flows) for other in set_members(context, limit) if other != context)),
                  None)
    if victim is None:
        raise ScenarioError(f"{writer.name}: no other flow in mid-window has a cache set to itself")
    fresh = [n for n in set_members(victim, limit) if n not in _used(writer, flows)][:WAYS]
    for context in fresh:
        writer.frame(context, _take(rng, scenario, streams, context), flow_start=True)
    _inject(writer, "fill", victim, _window_flips(rng, 1))
    verdict = writer.frame(victim, _take(rng, scenario, streams, victim))
    if verdict.status != frames.ECC_CORRECTED:
        raise ScenarioError(f"{writer.name}: corrected refill gives status {verdict.status:#04x}")

    # a double error in a written-back line
    _ecc_writeback(writer, rng, scenario, streams, [n for n in flows if n not in (flow, victim)], limit, double=True,
                   flips=_window_flips(rng, 2), inside=True)


# The same packets, each starting on an event, go back to back on one flow and then
# on a second flow whose line is pushed out of its set before each of them.
def _carry_script(writer, rng, scenario, flows, streams):
    burst, spaced, *others = flows
    if len(others) < WAYS:
        raise ScenarioError(f"{writer.name}: {len(others)} other flows cannot push a line out of a {WAYS}-way set")
    stream = streams[None].fresh()
    stream.restart("first")
    pieces = []
    while stream.position <= max(stream.events):
        pieces.append(stream.take(64))

    first = [writer.frame(burst, piece, flow_start=number == 0) for number, piece in enumerate(pieces)]
    second = []
    for number, piece in enumerate(pieces):
        second.append(writer.frame(spaced, piece, flow_start=number == 0))
        for context in others:
            writer.frame(context, _take(rng, scenario, streams, context))
    for one, two in zip(first, second):
        if (one.status, one.rule_bitmap, one.first_offset, one.match_count, one.flow_offset) != \
                (two.status, two.rule_bitmap, two.first_offset, two.match_count, two.flow_offset):
            raise ScenarioError(f"{writer.name}: the same packets give other verdicts on a second flow")


# A release 1.0 image, with no event section, committed over a windowed one. Fresh
# flows then carry every tail of each new rule's example from each old event
# position on, which is what a stale gated state would complete.
def _commit_release10(writer, rng, scenario, flows, rules_dir, images):
    old = image_events(writer.image)
    second = rules.read_rules(Path(rules_dir) / scenario.second_rules)
    words = rules.compile_rules(second).words[:rules.AUTOMATON_WORDS]
    name = f"{writer.name}_b.image"
    images[name] = words
    writer.stale = (name, writer.image[rules.AUTOMATON_WORDS:])
    writer.commit(name, words)

    probes = []
    for rule in second:
        anchored, node = rules.parse_pattern(rule.pattern)
        if anchored:
            continue
        example = rules.example(node, rng)
        probes += [example[cut:] for cut in range(1, len(example))]
    for number, (position, tail) in enumerate((position, tail) for position in old for tail in probes):
        payload = bytes(rng.choice(FILLER) for _ in range(position)) + tail + b"."
        writer.frame(flows[number % len(flows)], payload, flow_start=True)


# Images for the event check at commit, built on the events of an image of the compiler.
# The refused ones keep its automaton, so a commit taken in error shows in the verdicts.
def _refused_image(words, label):
    positions = image_events(words)
    both = POSITION_OUT_OF_RANGE | POSITIONS_NOT_ASCENDING
    if label in ("count_33", "count_63"):
        added = [positions[-1] + 10 * (n + 1) for n in range(rules.EVENTS - len(positions))]
        return with_positions(words, positions + added, int(label[6:])), REFUSED | COUNT_ABOVE_32
    if label == "position_0":
        return with_positions(words, [0] + positions[1:]), REFUSED | POSITION_OUT_OF_RANGE
    if label == "position_131071":
        return with_positions(words, positions[:-1] + [LAST_POSITION + 1]), REFUSED | POSITION_OUT_OF_RANGE
    if label == "equal":
        return with_positions(words, positions[:2] + [positions[1]] + positions[3:]), REFUSED | POSITIONS_NOT_ASCENDING
    if label == "descending":
        swapped = positions[:2] + [positions[3], positions[2]] + positions[4:]
        return with_positions(words, swapped), REFUSED | POSITIONS_NOT_ASCENDING
    if label == "zero_inside":
        return with_positions(words, positions[:2] + [0] + positions[3:]), REFUSED | both
    if label == "zero_tail":
        padded = positions + [0] * (rules.EVENTS - len(positions))
        return with_positions(words, padded, 40), REFUSED | COUNT_ABOVE_32 | both
    raise ScenarioError(f"no refused image {label!r}")


# entries from the count on that would each be refused below it
def _past_count(words):
    words = list(words)
    count = words[rules.EVENT_COUNT_WORD] & 0x3F
    for offset, position in enumerate((0 | 5 << 17 | 1 << 21, LAST_POSITION + 1, 7)):
        words[rules.EVENT_POSITION_BASE + count + offset] = position
        words[rules.EVENT_MASK_BASE + count + offset] = 0xFFFF
    return words


# A table of exactly 32 entries from position 1 to 131,070. The added entries set and
# close nothing, two of them next to the first events and the rest on packet starts.
FULL_TABLE_ADDED = [3, 4] + [frames.MAX_LENGTH * n for n in range(1, 26)]


def _full_table(words):
    words = list(words)
    count = words[rules.EVENT_COUNT_WORD] & 0x3F
    entries = [(words[rules.EVENT_POSITION_BASE + entry], words[rules.EVENT_MASK_BASE + entry]) for entry in range(count)]
    entries = sorted(entries + [(position, 0) for position in FULL_TABLE_ADDED], key=lambda entry: entry[0] & 0x1FFFF)
    for entry, (position, closes) in enumerate(entries):
        words[rules.EVENT_POSITION_BASE + entry] = position
        words[rules.EVENT_MASK_BASE + entry] = closes
    words[rules.EVENT_COUNT_WORD] = len(entries)
    positions = image_events(words)
    if len(positions) != rules.EVENTS or positions[0] != 1 or positions[-1] != LAST_POSITION or refusal(words):
        raise ScenarioError(f"the full table holds {len(positions)} events from {positions[0]} to {positions[-1]}")
    return words


# Two flows of 64 full packets pass every event of the full table. A pair of the far
# window lies just outside and just inside each of its ends, in one flow or the other.
FAR_PLANTS = ({0: b"012", 65534: b"ZQ", 131068: b"ZQ"}, {0: b"012", 65535: b"ZQ", 131069: b"ZQ"})


def _far_flows(writer, rng, limit):
    taken = {record[0] for record in writer.records}
    contexts = rng.sample([n for n in range(limit) if n not in taken], len(FAR_PLANTS))
    streams = []
    for plants in FAR_PLANTS:
        data = bytearray(rng.choice(FILLER) for _ in range(64 * frames.MAX_LENGTH))
        for where, plant in plants.items():
            data[where:where + len(plant)] = plant
        streams.append(data)
    verdicts = [[], []]
    for piece in range(64):
        for number, context in enumerate(contexts):
            payload = bytes(streams[number][piece * frames.MAX_LENGTH:(piece + 1) * frames.MAX_LENGTH])
            verdicts[number].append(writer.frame(context, payload, flow_start=piece == 0))

    # byte 1 alone in the first window, pairs ending at 65,536 and 131,069 in the far one
    matched = [[piece for piece, verdict in enumerate(flow) if verdict.rule_bitmap & 0b10] for flow in verdicts]
    starts = [(flow[0].rule_bitmap, flow[0].first_offset, flow[0].match_count) for flow in verdicts]
    if matched != [[63], [32]] or starts != [(1, 1, 1), (1, 1, 1)]:
        raise ScenarioError(f"{writer.name}: the far window matches in packets {matched}, the first in {starts}")
    writer.found.add("far_window")


def _check_injections(writer):
    corrected = uncorrectable = 0
    last = (0, 0)
    for line in writer.lines:
        fields = line.split()
        if fields[:2] != ["phase", "inject"]:
            continue
        if fields[2] == "cancel":
            corrected -= last[0]
            uncorrectable -= last[1]
        elif fields[2] != "off":
            last = injection_counts(parse_injection(fields[2])[2])
            corrected += last[0]
            uncorrectable += last[1]
    model = writer.model
    if model.pending_injection is not None or (model.ecc_corrected, model.ecc_uncorrectable) != (corrected, uncorrectable):
        raise ScenarioError(f"{writer.name}: the model decodes {model.ecc_corrected} corrected and "
                            f"{model.ecc_uncorrectable} uncorrectable lines, the injections give {corrected} "
                            f"and {uncorrectable}")


def _dr01_script(writer, rng, flows):
    one, two, three = flows[:3]

    # splits of (ab|xy)cdefgh with another flow in between
    splits = [
        (b"...abcde", b"fgh"),
        (b"zzxycdefg", b"h.."),
        (b"a", b"bcdefgh"),
        (b"..x", b"y", b"cdefgh"),
        (b"ab", b"c", b"d", b"efgh"),
    ]
    for pieces in splits:
        for number, piece in enumerate(pieces):
            verdict = writer.frame(one, piece, flow_start=number == 0)
            writer.frame(two, b"cdefgh-" + bytes([rng.randrange(256)]), flow_start=number == 0)
        if not verdict.rule_bitmap & 1:
            raise ScenarioError(f"{writer.name}: split {pieces} gives rule bitmap {verdict.rule_bitmap:#06x} without rule 0")

    # a split broken by a flow start, by a bad frame, and resumed after one
    writer.frame(three, b"xxabcde", flow_start=True)
    broken = writer.frame(three, b"fgh", flow_start=True)
    writer.frame(three, b"__abc", flow_start=True)
    writer.frame(three, b"defgh", bad_crc=True)
    resumed = writer.frame(three, b"defgh")
    if broken.rule_bitmap & 1 or not resumed.rule_bitmap & 1:
        raise ScenarioError(f"{writer.name}: flow start or bad frame handling gives bitmaps "
                            f"{broken.rule_bitmap:#06x} and {resumed.rule_bitmap:#06x}")


# Each link restart follows a 2,048-byte frame and a short one, both with a bad
# CRC and sent back to back with no other traffic. The testbench sweeps the
# start of each restart from the short frame's last word.
DRAIN_RESTARTS = 42
DRAIN_SHORT = 24


def _restart_drain_script(writer, rng, flows):
    for _ in range(DRAIN_RESTARTS):
        writer.frame(flows[0], bytes(rng.randrange(256) for _ in range(frames.MAX_LENGTH)), bad_crc=True)
        writer.frame(flows[1], bytes(rng.randrange(256) for _ in range(DRAIN_SHORT)), bad_crc=True)
        writer.phase("link_restart")
        writer.model.link_restart()


# The free list hands out blocks in the order in which they return, so the
# frames after the last restart take every ingress block at least twice.
def _check_block_use(writer, scenario):
    blocks = sum(-(-len(record[1]) // 64) for record in writer.records[-scenario.frames:])
    if blocks < 2 * INGRESS_BLOCKS:
        raise ScenarioError(f"{writer.name}: the frames after the last restart take {blocks} ingress blocks, "
                            f"fewer than twice the {INGRESS_BLOCKS} of the ingress buffer")


def _eviction_script(writer, flows):
    one, two, three, four, five = flows[:WAYS + 1]

    # the fifth flow of the set pushes out the first, whose split token then
    # completes from the copy written back to SDRAM
    writer.frame(one, b"GET /adm..xxab")
    writer.frame(two, b"%3f & ab12z ..x")
    writer.frame(three, b"run cmd.exe now")
    writer.frame(four, b"plain text only")
    writer.frame(five, b"\x7fELF header")
    resumed = writer.frame(one, b"cdefgh tail")
    repeated = writer.frame(two, b"yzyzw")
    writer.frame(three, b"GET /admin", bad_crc=True)
    writer.frame(three, b"nopnop", flow_start=True)
    if not resumed.rule_bitmap & 0x80 or not repeated.rule_bitmap & 0x200:
        raise ScenarioError(f"{writer.name}: tokens split across the eviction give bitmaps "
                            f"{resumed.rule_bitmap:#06x} and {repeated.rule_bitmap:#06x}")


def _shifted(words, entry, delta):
    """The image with one event moved by a byte, and with it the run of consecutive
    events that it would otherwise run into."""
    positions = image_events(words)
    moved = [entry]
    while 0 <= moved[-1] + delta < len(positions) and positions[moved[-1] + delta] == positions[moved[-1]] + delta:
        moved.append(moved[-1] + delta)
    if positions[moved[-1]] + delta < 1:
        return None
    words = list(words)
    for index in moved:
        words[rules.EVENT_POSITION_BASE + index] += delta
    return words


def _find_windows(writer, scenario):
    records = writer.records
    found = writer.found
    starts = [_start_position(record) for record in records]

    # where the events fall within packets
    relations = {}
    for record, start, events in zip(records, starts, writer.events):
        end = start + len(record[1]) - 1
        for position in events:
            if position == start:
                relations.setdefault(position, set()).add("first")
            if position == end:
                relations.setdefault(position, set()).add("last")
            if start < position < end:
                relations.setdefault(position, set()).add("middle")
    for relation in ("first", "last", "middle"):
        if any(relation in seen for seen in relations.values()):
            found.add(f"window_{relation}")
    initial = image_events(writer.model_image)
    missing = [f"{position} {relation}" for position in initial for relation in ("first", "last", "middle")
               if relation not in relations.get(position, set())]
    if initial and not missing:
        found.add("window_relations")
    elif "window_relations" in scenario.expect:
        raise ScenarioError(f"{writer.name}: no packet has the event at {', '.join(missing[:6])} byte")

    # a packet on an event straight behind its own flow's previous packet
    restarting = frames.FLOW_START | frames.RESTARTED | frames.CONTEXT_ERROR
    for number in range(1, len(records)):
        before, record = records[number - 1], records[number]
        if before[0] == record[0] and not before[3] and not record[3] and not record[4].status & restarting \
                and starts[number] in writer.events[number]:
            found.add("carried_at_event")

    # flow starts, context errors and evictions between a flow's events
    previous = {}
    for number, record in enumerate(records):
        if record[3]:
            continue
        context, verdict, events = record[0], record[4], writer.events[number]
        if context in previous:
            last = previous[context]
            inside = _inside(records[last][4].flow_offset, events)
            if inside and verdict.status & frames.FLOW_START:
                found.add("start_in_window")
            if inside and verdict.status & frames.CONTEXT_ERROR:
                found.add("error_in_window")
            between = {records[n][0] for n in range(last + 1, number)
                       if cache_set(records[n][0]) == cache_set(context)} - {context}
            takes_event = any(starts[number] < position <= starts[number] + len(record[1]) for position in events)
            if inside and not verdict.status & restarting and takes_event and len(between) >= WAYS:
                found.add("window_evicted")
        previous[context] = number


def _check_event_shifts(writer, images):
    """Every event moved by a byte either way, and the previous image's events left in a
    release 1.0 image, must each change a verdict."""
    events = parse_frames(writer.lines, writer.name)
    for name, words in images.items():
        if name in writer.unshifted:
            continue
        for entry, position in enumerate(image_events(words)):
            for delta in (-1, 1):
                moved = _shifted(words, entry, delta)
                if moved is None:
                    continue
                changed = {**images, name: moved}
                verdicts = _replay(events, changed[f"{writer.name}.image"], changed.__getitem__, writer.name)
                if verdicts == writer.verdicts:
                    raise ScenarioError(f"{writer.name}: the event at {position} of {name} moved by {delta:+d} "
                                        f"changes no verdict")

    if writer.stale is not None:
        name, section = writer.stale
        verdicts = _replay(events, images[f"{writer.name}.image"],
                           lambda other: images[other] + section if other == name else images[other], writer.name)
        if verdicts == writer.verdicts:
            raise ScenarioError(f"{writer.name}: the previous image's events left in {name} change no verdict")


def _check(writer, scenario, contexts):
    records = writer.records
    found = set(writer.found)
    for context, payload, flow_start, bad_crc, verdict in records:
        if bad_crc:
            found.add("bad_crc")
        if verdict.first_valid:
            found.add("match")
        if verdict.status & frames.RESTARTED:
            found.add("restarted")
        if verdict.status & frames.CONTEXT_ERROR:
            found.add("context_error")
        if verdict.status & frames.ECC_CORRECTED:
            found.add("ecc_corrected")
    if any(a[0] == b[0] for a, b in zip(records, records[1:])):
        found.add("back_to_back")
    if any(a[0] == c[0] != b[0] for a, b, c in zip(records, records[1:], records[2:])):
        found.add("interleaved")
    per_set = {}
    for context in {record[0] for record in records}:
        per_set.setdefault(cache_set(context), set()).add(context)
    if any(len(members) > WAYS for members in per_set.values()):
        found.add("one_set")

    # a match whose first byte lies in an earlier packet of the flow
    model = Model(writer.model_image)
    for context, payload, flow_start, bad_crc, verdict in records:
        if bad_crc or not verdict.first_valid:
            continue
        alone = model.frame(0x3FFFF, payload, flow_start=True)
        if alone.rule_bitmap != verdict.rule_bitmap or alone.match_count != verdict.match_count:
            found.add("cross_packet")

    missing = [name for name in scenario.expect if name not in found]
    if missing:
        raise ScenarioError(f"{writer.name}: traffic does not contain {', '.join(missing)}")


def generate(name, scenario, seed, rules_dir=CASES, frame_count=None, limit=4096):
    rng = random.Random(f"{name}:{seed}")
    if frame_count is not None:
        scenario = replace(scenario, frames=frame_count)
    if not SETS <= limit <= 1 << 18:
        raise ScenarioError(f"context limit {limit} outside {SETS} to {1 << 18}")
    rule_list = rules.read_rules(Path(rules_dir) / scenario.rules)
    image = rules.compile_rules(rule_list).words
    if scenario.scripted == "full_table":
        image = _full_table(image)
    model = Model(image)
    writer = Writer(model, name, image)
    images = {f"{name}.image": image}
    if scenario.heavy_flows:
        return _generate_loaded(name, scenario, rng, writer, images, rule_list, Path(rules_dir), limit)
    if scenario.commit_at:
        return _generate_windowed_rates(name, scenario, rng, writer, images, rule_list, Path(rules_dir), limit)

    flows = _contexts(rng, scenario, scenario.flows, limit)
    if scenario.cold_sets:
        cold = _set_pool(rng, scenario.cold_sets, flows, limit, scenario.cold_tags)
    else:
        cold = _cold_pool(flows, limit) if scenario.cold_fraction else []
    if scenario.windows:
        streams = {None: _window_stream(rng, rule_list, image, scenario.cut_plans)}
    else:
        streams = {None: _stream(rng, rule_list)}
    for context in flows:
        streams[context] = streams[None].fresh()

    if scenario.scripted == "dr01":
        _dr01_script(writer, rng, flows)
    if scenario.scripted == "evict":
        _eviction_script(writer, flows)
    if scenario.scripted == "carry":
        _carry_script(writer, rng, scenario, flows, streams)
    if scenario.scripted == "full_table":
        _far_flows(writer, rng, limit)
    if scenario.scripted == "restart_drain":
        _restart_drain_script(writer, rng, flows)
    _random_traffic(writer, rng, scenario, scenario.frames, flows, streams, cold)
    if scenario.scripted == "restart_drain":
        _check_block_use(writer, scenario)

    poisoned = 0
    injected = {"writeback": 0, "fill": 0}
    for action in scenario.phases:
        kind = action.split()[0]
        if kind in ("commit", "recommit", "refuse"):
            offsets = _last_offsets(writer)
            if any(_inside(offsets.get(context, 0), image_events(writer.image)) for context in flows):
                writer.found.add("refused_in_window" if kind == "refuse" else "commit_mid_window")
        if kind == "refuse":
            second = rules.compile_rules(rules.read_rules(Path(rules_dir) / scenario.second_rules)).words
            label = action.split()[1]
            refused, cause = _refused_image(second, label)
            images[f"{name}_{label}.image"] = refused
            writer.unshifted.add(f"{name}_{label}.image")
            writer.refuse(f"{name}_{label}.image", refused, scenario.frames // 3, cause)
        elif action in ("commit past_count", "commit full_table"):
            second = rules.compile_rules(rules.read_rules(Path(rules_dir) / scenario.second_rules)).words
            label = action.split()[1]
            words = _past_count(second) if label == "past_count" else _full_table(second)
            images[f"{name}_{label}.image"] = words
            writer.unshifted.add(f"{name}_{label}.image")
            writer.commit(f"{name}_{label}.image", words)
        elif kind in ("commit", "recommit") and action.split()[-1].startswith("reg_reset@"):
            cycles = int(action.split("@")[1])
            if kind == "commit":
                second = rules.compile_rules(rules.read_rules(Path(rules_dir) / scenario.second_rules)).words
                images[f"{name}_b.image"] = second
                writer.commit_reg_reset(f"{name}_b.image", second, cycles)
            else:
                writer.commit_reg_reset(f"{name}.image", image, cycles)
        elif kind in ("commit", "recommit") and action.split()[-1] == "core_reset":
            if kind == "commit":
                closing = _closing_image(image)
                images[f"{name}_b.image"] = closing
                writer.commit(f"{name}_b.image", closing)
            else:
                writer.commit(f"{name}.image", image)
            writer.phase("reset", "core")
            model.reset("core")
        elif action == "commit":
            second = rules.compile_rules(rules.read_rules(Path(rules_dir) / scenario.second_rules)).words
            images[f"{name}_b.image"] = second
            writer.commit(f"{name}_b.image", second)
        elif action == "commit release10":
            _commit_release10(writer, rng, scenario, flows, rules_dir, images)
        elif action == "recommit":
            writer.commit(f"{name}.image", image)
        elif action == "poison":
            _poison(writer, rng, scenario, streams, limit, flow_start=poisoned % 2 == 1)
            poisoned += 1
        elif action == "link_restart":
            writer.phase("link_restart")
            model.link_restart()
        elif action == "ecc store":
            _ecc_store(writer, rng, scenario, streams, flows, limit)
        elif action == "ecc writeback":
            _ecc_writeback(writer, rng, scenario, streams, flows, limit, double=injected["writeback"] % 2 == 1)
            injected["writeback"] += 1
        elif action == "ecc fill":
            _ecc_fill(writer, rng, scenario, streams, flows, limit, double=injected["fill"] % 2 == 1)
            injected["fill"] += 1
        elif action == "ecc window":
            _ecc_window(writer, rng, scenario, streams, flows, limit)
        elif action.startswith("reset "):
            domain = action.split()[1]
            writer.phase("reset", domain)
            model.reset(domain)
        else:
            raise ScenarioError(f"{name}: unknown phase action {action!r}")

        # every flow starts again at byte 0 after a commit, and so do its planted windows
        if scenario.windows and kind in ("commit", "recommit"):
            for stream in streams.values():
                stream.started = False
        _random_traffic(writer, rng, scenario, scenario.frames, flows, streams, cold)

    if any(record[0] >= limit for record in writer.records):
        raise ScenarioError(f"{name}: a context lies beyond the first {limit}")
    if scenario.windows:
        _find_windows(writer, scenario)
    _check(writer, scenario, flows)
    _check_injections(writer)
    if scenario.windows:
        _check_event_shifts(writer, images)
    return images, writer


def write(name, images, writer, directory):
    directory = Path(directory)
    directory.mkdir(parents=True, exist_ok=True)
    for file_name, words in images.items():
        rules.write_image(words, directory / file_name)
    (directory / f"{name}.frames").write_text("\n".join(writer.lines) + "\n")
    (directory / f"{name}.verdicts").write_text("".join(frames.format_words(words) + "\n" for words in writer.verdicts))


# rate cases at the flow limit

LINK_RATE = 600_000_000
LINE_RATE = 500_000_000
FLOW_BURST = frames.MAX_LENGTH

# A commit in traffic can take effect anywhere among the SLOT_CAP frames in the
# card when it is requested and those sent while the request crosses over and
# the event section is checked, so frames this far either side of it must give
# the same verdict on either side.
COMMIT_WINDOW = 96


def link_bytes(length):
    return -(-(length + 8) // 4) * 4


def check_flow_limit(records, rate=LINE_RATE // 10, burst=FLOW_BURST):
    """Fail if a flow sends more than rate x T + burst payload bytes in an interval T.

    Time is counted at the link's own pace, the shortest that the frames can
    take, so a flow that keeps the bound here keeps it at any slower pace."""
    buckets = {}
    time = 0
    for number, (context, payload, *_) in enumerate(records):
        tokens, last = buckets.get(context, (burst * LINK_RATE, time))
        tokens = min(burst * LINK_RATE, tokens + rate * (time - last)) - len(payload) * LINK_RATE
        if tokens < 0:
            raise ScenarioError(f"frame {number}: context {context:05x} exceeds {rate / 1e6:g} MB/s "
                                f"with a burst of {burst} bytes by {-tokens / LINK_RATE:.2f} bytes")
        buckets[context] = (tokens, time)
        time += link_bytes(len(payload))


class Bucket:
    def __init__(self, rate):
        self.rate = rate
        self.tokens = FLOW_BURST * LINK_RATE
        self.last = 0

    def fill(self, time):
        return min(FLOW_BURST * LINK_RATE, self.tokens + self.rate * (time - self.last))

    def admits(self, time, length):
        return self.fill(time) >= length * LINK_RATE

    def take(self, time, length):
        self.tokens = self.fill(time) - length * LINK_RATE
        self.last = time


def _share_picker(rng, scenario, heavy, light):
    classes = heavy + ["light", "cold"]
    shares = [scenario.heavy_share] * len(heavy) + [0.0, scenario.cold_fraction]
    shares[-2] = 1.0 - sum(shares)
    if shares[-2] < 0:
        raise ScenarioError(f"heavy and cold shares add up to {1.0 - shares[-2]:.3f} of the frames")
    if shares[-2] > 0 and not light:
        raise ScenarioError(f"{shares[-2]:.3f} of the frames are left for light flows, and there are none")
    credits = [0.0] * len(classes)

    # the class furthest behind its share goes next, with a little jitter so the order does not repeat
    def pick(time):
        for index, share in enumerate(shares):
            credits[index] += share
        index = max(range(len(classes)), key=lambda n: credits[n] + 0.3 * rng.random())
        credits[index] -= 1.0
        size = _size(rng, scenario.sizes)
        if classes[index] == "light":
            return rng.choice(light), size
        return classes[index], size

    return pick


def _limit_picker(rng, scenario, heavy, light):
    buckets = {context: Bucket(int(scenario.heavy_rate * LINE_RATE)) for context in heavy}
    buckets.update({context: Bucket(LINE_RATE // 10) for context in light})
    sizes = {context: _size(rng, scenario.sizes) for context in heavy + light}
    cold_credit = [0.0]

    # heavy flows send as soon as their bucket allows, light ones fill the gaps
    def pick(time):
        cold_credit[0] += scenario.cold_fraction
        if cold_credit[0] >= 1.0:
            cold_credit[0] -= 1.0
            return "cold", _size(rng, scenario.sizes)
        ready = [context for context in heavy if buckets[context].admits(time, sizes[context])]
        if not ready:
            ready = [context for context in rng.sample(light, min(16, len(light)))
                     if buckets[context].admits(time, sizes[context])]
        if not ready:
            return "cold", _size(rng, scenario.sizes)
        context = rng.choice(ready)
        size = sizes[context]
        buckets[context].take(time, size)
        sizes[context] = _size(rng, scenario.sizes)
        return context, size

    return pick


def _neutral_payload(rng, size, engines):
    for _ in range(64):
        payload = bytes(rng.randrange(256) for _ in range(size))
        if len({tuple(engine.scan(0, engine.init, payload)[2]) for engine in engines}) == 1:
            return payload
    raise ScenarioError(f"no payload of {size} bytes scans alike under both images")


def _twin(model):
    twin = copy.copy(model)
    twin.contexts = dict(model.contexts)
    return twin


def _check_commit_sides(writer, start_model, start, second, commit_at, window):
    """Replay from the start of the window with the commit at either end of it."""
    for moved in (commit_at - window, commit_at + window):
        model = _twin(start_model)
        for number in range(start, len(writer.records)):
            if number == moved:
                model.commit(second)
            context, payload, flow_start, bad_crc, _ = writer.records[number]
            words = frames.encode_verdict(model.frame(context, payload, flow_start, not bad_crc))
            if words != writer.verdicts[number]:
                raise ScenarioError(f"{writer.name}: frame {number} depends on which side of the commit it falls, "
                                    f"seen with the commit at frame {moved}")


def _generate_loaded(name, scenario, rng, writer, images, rule_list, rules_dir, limit):
    contexts = _contexts(rng, replace(scenario, layout="spread"), scenario.heavy_flows + scenario.flows, limit)
    heavy, light = contexts[:scenario.heavy_flows], contexts[scenario.heavy_flows:]
    cold = _cold_pool(contexts, limit)
    base = _stream(rng, rule_list)
    streams = {context: FlowStream(rng, base.examples, base.anchored) for context in contexts}
    second = rules.compile_rules(rules.read_rules(rules_dir / scenario.second_rules)).words
    engines = [writer.model.engine, Model(second).engine]

    commit_at = int(scenario.frames * scenario.commit_at)
    window = range(commit_at - COMMIT_WINDOW, commit_at + COMMIT_WINDOW)
    if window.start < 0 or window.stop > scenario.frames:
        raise ScenarioError(f"{name}: a commit at frame {commit_at} of {scenario.frames} leaves no room for its window")
    images[f"{name}_b.image"] = second
    writer.phase("commit_in_traffic", f"{name}_b.image@{commit_at}")

    pick = (_limit_picker if scenario.heavy_rate else _share_picker)(rng, scenario, heavy, light)
    time = 0
    start_model = None
    restart_next = set()
    for number in range(scenario.frames):
        context, size = pick(time)
        if context == "cold":
            if not cold:
                raise ScenarioError(f"{name}: the pool of cold contexts ran out at frame {number}")
            context = cold.pop(0)
        if number == window.start:
            start_model = _twin(writer.model)
        if number == commit_at:
            writer.model.commit(second)

        # Inside the window every frame starts its flow with a payload that both
        # images scan alike, and the flow starts again on its next frame after it.
        stream = streams.setdefault(context, FlowStream(rng, base.examples, base.anchored))
        if number in window:
            flow_start = True
            payload = _neutral_payload(rng, size, engines)
            restart_next.add(context)
        else:
            flow_start = context in restart_next or (not stream.started and rng.random() < scenario.flow_start)
            restart_next.discard(context)
            if flow_start or not stream.started:
                stream.restart()
            payload = stream.take(size)
        writer.frame(context, payload, flow_start)
        time += link_bytes(size)

    if any(record[0] >= limit for record in writer.records):
        raise ScenarioError(f"{name}: a context lies beyond the first {limit}")
    _check_commit_sides(writer, start_model, window.start, second, commit_at, COMMIT_WINDOW)
    if scenario.flow_limit:
        check_flow_limit(writer.records)
    _check(writer, scenario, contexts)
    return images, writer


# rate cases with windowed rules

def _reach(writer, numbers, flows=16):
    """The flow byte that at least this many contexts reach in the given frames."""
    furthest = {}
    for number in numbers:
        context, _, _, bad_crc, verdict = writer.records[number]
        if not bad_crc:
            furthest[context] = max(furthest.get(context, 0), verdict.flow_offset)
    ends = sorted(furthest.values(), reverse=True)
    return ends[min(flows, len(ends)) - 1] if ends else 0


def _check_window_rules(writer, segments):
    """Fail unless every windowed rule that the traffic reaches is reported in some frame,
    and unless each unanchored one is also kept out of some frame by its window.

    segments maps each image name to its rule list and the frames that it scans."""
    plain = {name: rules.compile_rules([replace(rule, offset=0, depth=None) for rule in rule_list]).words
             for name, (rule_list, _) in segments.items()}
    unwindowed = _replay(parse_frames(writer.lines, writer.name), plain[f"{writer.name}.image"], plain.__getitem__,
                         writer.name)
    for name, (rule_list, numbers) in segments.items():
        reported = kept_out = 0
        for number in numbers:
            bitmap = frames.decode_verdict(writer.verdicts[number]).rule_bitmap
            reported |= bitmap
            kept_out |= frames.decode_verdict(unwindowed[number]).rule_bitmap & ~bitmap

        # a window that opens or closes within 16 bytes of the reach has too few flows past it to demand a match
        reach = _reach(writer, numbers)
        for rule in rule_list:
            if rule.window() is None or (rule.offset or rule.depth) + 16 >= reach:
                continue
            anchored = rules.parse_pattern(rule.pattern)[0]
            if not reported >> rule.index & 1:
                raise ScenarioError(f"{writer.name}: {rule.label()} of {name} is never reported, "
                                    f"though flows reach byte {reach}")
            if not anchored and not kept_out >> rule.index & 1:
                raise ScenarioError(f"{writer.name}: the window of {rule.label()} of {name} keeps it out of no "
                                    f"frame, though flows reach byte {reach}")


def events_taken(writer, numbers, words):
    """How many of the given frames take each event of the image, by table index. A frame
    of flow bytes f to f + L - 1 takes the events at f + 1 to f + L."""
    positions = image_events(words)
    counts = [0] * len(positions)
    for number in numbers:
        _, payload, _, bad_crc, verdict = writer.records[number]
        if bad_crc:
            continue
        first = _start_position(writer.records[number])
        for index, position in enumerate(positions):
            if first < position <= first + len(payload):
                counts[index] += 1
    return counts


def _check_events_taken(writer, segments, images):
    for name, (_, numbers) in segments.items():
        counts = events_taken(writer, numbers, images[name])
        missed = [position for position, count in zip(image_events(images[name]), counts) if count == 0]
        if missed:
            raise ScenarioError(f"{writer.name}: no frame takes the event at {', '.join(map(str, missed))} "
                                f"of {name}")


def _check_rules_change(writer, images, first, second, commit_at):
    """The traffic replayed with one image throughout must differ from the real verdicts
    on the side of the commit where the other image scans."""
    events = parse_frames(writer.lines, writer.name)
    for kept, numbers, side in ((first, range(commit_at, len(writer.records)), "after"),
                                (second, range(commit_at), "before")):
        verdicts = _replay(events, images[kept], lambda other: images[kept], writer.name)
        if all(verdicts[number] == writer.verdicts[number] for number in numbers):
            raise ScenarioError(f"{writer.name}: {kept} in place of the other image changes no verdict "
                                f"{side} the commit")


def _set_pool(rng, sets, flows, limit, tags=WAYS + 1):
    """More contexts than a set has ways, in sets that hold no warm flow, in the order
    in which they are sent. Each context misses and comes back to its flow after an eviction."""
    taken = {cache_set(context) for context in flows}
    free = [index for index in range(SETS) if index not in taken]
    if tags <= WAYS or limit // SETS < tags or len(free) < sets:
        raise ScenarioError(f"{sets} sets of {tags} contexts do not fit beside {len(flows)} flows "
                            f"in {limit} contexts")
    chosen = rng.sample(free, sets)
    return [(tag << 9) | (index ^ tag) for tag in range(tags) for index in chosen]


# The commit in traffic switches to a second windowed image, and every flow then
# starts again with examples planted on that image's windows.
def _generate_windowed_rates(name, scenario, rng, writer, images, rule_list, rules_dir, limit):
    flows = _contexts(rng, scenario, scenario.flows, limit)
    cold = _set_pool(rng, scenario.cold_sets, flows, limit)
    second_list = rules.read_rules(rules_dir / scenario.second_rules)
    second = rules.compile_rules(second_list).words
    if second == writer.image:
        raise ScenarioError(f"{name}: {scenario.second_rules} compiles to the image of {scenario.rules}")
    bases = [_window_stream(rng, rule_list, writer.image, scenario.cut_plans),
             _window_stream(rng, second_list, second, scenario.cut_plans)]
    streams = {context: bases[0].fresh() for context in flows}
    engines = [writer.model.engine, Model(second).engine]

    commit_at = int(scenario.frames * scenario.commit_at)
    window = range(commit_at - COMMIT_WINDOW, commit_at + COMMIT_WINDOW)
    if window.start < 0 or window.stop > scenario.frames:
        raise ScenarioError(f"{name}: a commit at frame {commit_at} of {scenario.frames} leaves no room for its window")
    images[f"{name}_b.image"] = second
    writer.phase("commit_in_traffic", f"{name}_b.image@{commit_at}")

    start_model = None
    restart_next = set()
    for number in range(scenario.frames):
        if flows and rng.random() >= scenario.cold_fraction:
            context = rng.choice(flows)
        else:
            context = cold.pop(0)
            cold.append(context)
        if number == window.start:
            start_model = _twin(writer.model)
        if number == commit_at:
            writer.model.commit(second)
            writer.image = second
            streams = {context: bases[1].fresh() for context in streams}

        stream = streams.setdefault(context, bases[number >= commit_at].fresh())
        if number in window:
            flow_start = True
            payload = _neutral_payload(rng, _size(rng, scenario.sizes), engines)
            restart_next.add(context)
        else:
            flow_start = context in restart_next or stream.spent
            restart_next.discard(context)
            if flow_start or not stream.started:
                stream.restart()
            payload = stream.take(_size(rng, scenario.sizes))
        writer.frame(context, payload, flow_start)

    if any(record[0] >= limit for record in writer.records):
        raise ScenarioError(f"{name}: a context lies beyond the first {limit}")
    _check_commit_sides(writer, start_model, window.start, second, commit_at, COMMIT_WINDOW)
    _find_windows(writer, scenario)
    segments = {f"{name}.image": (rule_list, range(commit_at)),
                f"{name}_b.image": (second_list, range(commit_at, scenario.frames))}
    _check_window_rules(writer, segments)
    _check_events_taken(writer, segments, images)
    _check_rules_change(writer, images, f"{name}.image", f"{name}_b.image", commit_at)
    _check(writer, scenario, flows)
    return images, writer


# reading the files back

def read_frames(path):
    return parse_frames(Path(path).read_text().splitlines(), path)


def parse_frames(lines, source):
    events = []
    for number, line in enumerate(lines, 1):
        fields = line.split()
        where = f"{source}:{number}"
        if fields and fields[0] == "phase":
            if len(fields) not in (2, 3):
                raise ScenarioError(f"{where}: bad phase line {line!r}")
            events.append(("phase", fields[1], fields[2] if len(fields) == 3 else None))
            continue
        if len(fields) != 5 or fields[0] not in "01" or fields[3] not in "01" or len(fields[1]) != 5:
            raise ScenarioError(f"{where}: bad frame line {line[:60]!r}")
        try:
            context = int(fields[1], 16)
            length = int(fields[2])
            payload = bytes.fromhex(fields[4])
        except ValueError:
            raise ScenarioError(f"{where}: bad frame line {line[:60]!r}") from None
        if len(payload) != length:
            raise ScenarioError(f"{where}: length {length} but {len(payload)} payload bytes")
        events.append(("frame", context, payload, fields[0] == "1", fields[3] == "1"))
    return events


def replay(frames_path, image_path):
    """Run a frames file through the model and return the verdict words."""
    directory = Path(frames_path).parent
    return _replay(read_frames(frames_path), rules.read_image(image_path),
                   lambda name: rules.read_image(directory / name), frames_path)


def _replay(events, image, load, source):
    model = Model(image)
    verdicts = []
    deferred = None
    for event in events:
        if event[0] == "frame":
            if deferred is not None and deferred[0] == 0:
                model.commit(deferred[1])
                deferred = None
            elif deferred is not None:
                deferred[0] -= 1
            _, context, payload, flow_start, bad_crc = event
            verdicts.append(frames.encode_verdict(model.frame(context, payload, flow_start, not bad_crc)))
            continue
        _, action, argument = event
        if action == "commit":
            model.commit(load(argument))
        elif action == "link_restart":
            model.link_restart()
        elif action == "reset":
            model.reset(argument)
        elif action == "commit_in_traffic":
            image_name, _, count = argument.rpartition("@")
            deferred = [int(count), load(image_name)]
        elif action == "refuse":
            model.commit(load(argument.split("@")[0]))
        elif action == "commit_reg_reset":
            model.commit(load(argument.split("@")[0]))
            model.reset("reg")
        elif action == "poison":
            model.poison(int(argument, 16))
        elif action == "inject" and argument == "cancel":
            model.cancel_injection()
        elif action == "inject" and argument == "off":
            if model.pending_injection is not None:
                raise ScenarioError(f"{source}: an injection is still pending at 'inject off'")
        elif action == "inject":
            model.inject(*parse_injection(argument))
        else:
            raise ScenarioError(f"{source}: unknown phase action {action!r}")
    return verdicts


def read_verdicts(path):
    verdicts = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = frames.parse_words(line)
        if len(words) != 6:
            raise ScenarioError(f"{path}:{number}: {len(words)} words, a verdict has 6")
        frames.decode_verdict(words)
        verdicts.append(words)
    return verdicts


def main(argv=None):
    parser = argparse.ArgumentParser(prog="kkdpi.vectors", description="Write test vectors for the top-level testbench.")
    parser.add_argument("scenarios", nargs="*", help="scenarios to write, default every CI scenario")
    parser.add_argument("--out", required=True, help="output directory")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--frames", type=int, help="frames per phase, overriding the scenario")
    parser.add_argument("--rules-dir", default=str(CASES))
    parser.add_argument("--contexts", type=int, default=4096,
                        help="use only contexts below this number, the ones the testbench clears")
    parser.add_argument("--list", action="store_true", help="list the scenarios and exit")
    arguments = parser.parse_args(argv)
    if arguments.list:
        for name, scenario in SCENARIOS.items():
            print(f"{name} {'ci' if scenario.in_ci else 'full'}")
        return 0
    names = arguments.scenarios or [name for name, scenario in SCENARIOS.items() if scenario.in_ci]
    unknown = [name for name in names if name not in SCENARIOS]
    if unknown:
        print(f"error: unknown scenario {', '.join(unknown)}", file=sys.stderr)
        return 1
    for name in names:
        try:
            images, writer = generate(name, SCENARIOS[name], arguments.seed, arguments.rules_dir, arguments.frames,
                                      arguments.contexts)
        except (rules.RuleError, ScenarioError) as error:
            print(f"error: {error}", file=sys.stderr)
            return 1
        write(name, images, writer, arguments.out)
        print(f"{name}: {len(writer.verdicts)} frames, {sum(line.startswith('phase') for line in writer.lines)} phases")
    return 0


if __name__ == "__main__":
    sys.exit(main())
