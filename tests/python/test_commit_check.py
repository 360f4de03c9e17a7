import copy

import pytest

from kkdpi import rules, vectors
from kkdpi.model import Model

REFUSED = 1 << 8
COUNT = 1 << 9
POSITION = 1 << 10
ORDER = 1 << 11


def windowed():
    return rules.compile_file(vectors.CASES / "windows_edges.rules").words


def second():
    return rules.compile_file(vectors.CASES / "windows_second.rules").words


def with_events(words, positions, count=None):
    words = list(words)
    for entry in range(rules.EVENTS):
        words[645 + entry] = positions[entry] if entry < len(positions) else 0
        words[677 + entry] = 0
    words[644] = len(positions) if count is None else count
    return words


def traffic(model):
    verdicts = []
    for number in range(6):
        payload = (b"..A..B...C..GET /x..[D]" * 20)[number * 60:number * 60 + 90]
        verdicts.append(model.frame(0x123, payload, flow_start=number == 0))
        verdicts.append(model.frame(0x456, payload[::-1], flow_start=number == 0))
    return verdicts


ASCENDING = [1, 64, 300, 65535, 131070]
REFUSALS = [
    ("count 33", with_events(second(), list(range(100, 132)), 33), REFUSED | COUNT),
    ("count 63", with_events(second(), list(range(100, 132)), 63), REFUSED | COUNT),
    ("count 33 of 5 events", with_events(second(), ASCENDING, 33), REFUSED | COUNT | POSITION | ORDER),
    ("position 0 first", with_events(second(), [0] + ASCENDING[1:]), REFUSED | POSITION),
    ("position 0 inside", with_events(second(), [1, 64, 0, 65535, 131070]), REFUSED | POSITION | ORDER),
    ("position 131,071 last", with_events(second(), ASCENDING[:-1] + [131071]), REFUSED | POSITION),
    ("position 131,071 first", with_events(second(), [131071]), REFUSED | POSITION),
    ("two equal", with_events(second(), [1, 64, 64, 65535]), REFUSED | ORDER),
    ("descending", with_events(second(), [1, 300, 64, 65535]), REFUSED | ORDER),
    ("descending at the end", with_events(second(), [1, 64, 131070, 131069]), REFUSED | ORDER),
    ("count and order", with_events(second(), [5, 4] + list(range(10, 40)), 40), REFUSED | COUNT | ORDER),
    ("position and order", with_events(second(), [1, 131071, 200]), REFUSED | POSITION | ORDER),
]


@pytest.mark.parametrize("words, cause", [case[1:] for case in REFUSALS], ids=[case[0] for case in REFUSALS])
def test_refused_image_leaves_the_model_unchanged(words, cause):
    model = Model(windowed())
    traffic(model)
    twin = copy.deepcopy(model)
    engine, generation, contexts = model.engine, model.generation, copy.deepcopy(model.contexts)

    assert model.commit(words) == cause | 14
    assert model.rule_status == cause | 14
    assert model.engine is engine and model.generation == generation and model.contexts == contexts
    assert traffic(model) == traffic(twin)


@pytest.mark.parametrize("words, cause", [case[1:] for case in REFUSALS], ids=[case[0] for case in REFUSALS])
def test_refused_image_stays_staged(words, cause):
    model = Model(windowed())
    generation = model.generation
    assert model.commit(words) & 0xF00 == cause
    assert model.commit() & 0xF00 == cause
    assert model.generation == generation

    # a release 1.0 image leaves the refused count in word 644, so it is refused too
    assert model.commit(second()[:rules.AUTOMATON_WORDS]) & 0xF00 == cause
    assert model.generation == generation

    assert model.commit(second()) == 5
    assert model.generation == generation + 1


def test_every_cause_is_reported_alone_and_together():
    causes = {cause for _, _, cause in REFUSALS}
    assert {REFUSED | COUNT, REFUSED | POSITION, REFUSED | ORDER} <= causes
    assert {REFUSED | POSITION | ORDER, REFUSED | COUNT | ORDER, REFUSED | COUNT | POSITION | ORDER} <= causes


ACCEPTED = [
    ("count 0", with_events(second(), []), 0),
    ("position 1 alone", with_events(second(), [1]), 1),
    ("position 131,070 alone", with_events(second(), [131070]), 1),
    ("positions 1 and 131,070", with_events(second(), [1, 131070]), 2),
    ("count 32 up to 131,070", with_events(second(), [1] + list(range(4096, 4096 * 31, 4096)) + [131070]), 32),
    ("consecutive", with_events(second(), [1, 2, 3, 4]), 4),
]


@pytest.mark.parametrize("words, count", [case[1:] for case in ACCEPTED], ids=[case[0] for case in ACCEPTED])
def test_boundary_image_is_committed(words, count):
    model = Model(windowed())
    generation = model.generation
    assert model.commit(words) == count
    assert model.generation == generation + 1
    assert model.engine.event_positions == [words[645 + entry] for entry in range(count)]


def test_entries_from_the_count_on_are_not_checked():
    words = with_events(second(), [64, 128])
    words[647], words[648], words[649] = 0, 131071, 7
    words[650] = 0 | 3 << 17 | 1 << 21
    model = Model(windowed())
    assert model.commit(words) == 2
    assert model.engine.event_positions == [64, 128]
    assert model.commit(with_events(second(), [64, 128, 0], count=2)) == 2


def test_count_field_is_six_bits():
    # bits above the count field are not part of it, so 0x40 is a count of 0
    model = Model(windowed())
    words = with_events(second(), [])
    words[644] = 0x40
    assert model.commit(words) == 0


def test_taken_commit_clears_the_cause_bits():
    model = Model(windowed())
    assert model.rule_status == 14
    assert model.commit(with_events(second(), [0])) == REFUSED | POSITION | 14
    assert model.commit(with_events(second(), list(range(7, 39)), count=33)) == REFUSED | COUNT | 14
    assert model.commit(second()) == 5
    assert model.commit(second()[:rules.AUTOMATON_WORDS]) == 0


def test_refusal_by_the_vector_writer_agrees_with_the_model():
    for _, words, cause in REFUSALS:
        assert vectors.refusal(words) == cause
        assert Model(windowed()).commit(words) & 0xF00 == cause
    for _, words, _ in ACCEPTED:
        assert vectors.refusal(words) == 0


@pytest.mark.parametrize("name, causes", [("windows_refuse_count", ["300", "300"]),
                                          ("windows_refuse_position", ["500", "500", "900", "900", "d00", "f00"])])
def test_refusal_scenarios_stage_each_cause(name, causes):
    images, writer = vectors.generate(name, vectors.SCENARIOS[name], seed=1)
    refusals = [line.split()[2].split("@") for line in writer.lines if line.startswith("phase refuse ")]
    assert [cause for _, _, cause in refusals] == causes
    for image, _, cause in refusals:
        assert vectors.refusal(images[image]) == int(cause, 16)
    assert writer.model.generation == 1 + sum(line.startswith("phase commit") for line in writer.lines)


def test_full_table_reaches_its_last_event():
    images, writer = vectors.generate("windows_full_table", vectors.SCENARIOS["windows_full_table"], seed=1)
    words = images["windows_full_table.image"]
    assert vectors.image_events(words)[0] == 1 and vectors.image_events(words)[-1] == 131070
    assert words[644] == 32 and vectors.refusal(words) == 0
    assert max(verdict.flow_offset for *_, verdict in writer.records) >= 131071


def test_writer_checks_the_cause_and_the_model():
    words = with_events(second(), [0, 64])
    writer = vectors.Writer(Model(windowed()), "planted", windowed())
    with pytest.raises(vectors.ScenarioError, match="is refused with"):
        writer.refuse("planted.image", words, 1, REFUSED | ORDER)

    # a model that takes every image
    taken = vectors.Writer(Model(windowed()), "planted", windowed())
    engine = taken.model.engine
    taken.model.commit = lambda image: setattr(taken.model, "engine", copy.copy(engine)) or 0
    with pytest.raises(vectors.ScenarioError, match="the model takes"):
        taken.refuse("planted.image", words, 1, REFUSED | POSITION)


def test_far_flows_check_the_window_ends(monkeypatch):
    shifted = ({0: b"012", 65534: b"ZQ", 131069: b"ZQ"}, vectors.FAR_PLANTS[1])
    monkeypatch.setattr(vectors, "FAR_PLANTS", shifted)
    with pytest.raises(vectors.ScenarioError, match="far window matches"):
        vectors.generate("windows_full_table", vectors.SCENARIOS["windows_full_table"], seed=1)
