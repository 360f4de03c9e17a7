import importlib.util
from pathlib import Path

from kkdpi import frames, rules
from kkdpi.model import Model

GENERATOR = Path(__file__).resolve().parents[2] / "tb" / "engine" / "engine_vectors.py"
spec = importlib.util.spec_from_file_location("engine_vectors", GENERATOR)
engine_vectors = importlib.util.module_from_spec(spec)
spec.loader.exec_module(engine_vectors)

# job line fields after the word "job"
SEQUENCE, CONTEXT, LINE, FLOW_START, ECC, DISPATCH, LENGTH, OFFSET, STATUS = range(9)
BITMAP, COUNT, WORD2 = 11, 13, 17


def read_jobs(folder):
    lines = (folder / "stimulus.txt").read_text().splitlines()
    return lines, [line.split()[1:] for line in lines if line.startswith("job ")]


def test_one_seed_covers_its_cases(tmp_path):
    missing = engine_vectors.generate(tmp_path, seed=1, images=5, jobs=300)
    assert not missing

    lines, jobs = read_jobs(tmp_path)
    assert lines[-1] == "end"
    payload = (tmp_path / "payload.hex").read_text().split()
    for fields in jobs:
        assert len(fields) == 18, fields
        length, offset = int(fields[LENGTH], 16), int(fields[OFFSET], 16)
        assert 1 <= length <= frames.MAX_LENGTH
        assert offset + length <= len(payload)
    sizes = [len(rules.read_image(path)) for path in sorted(tmp_path.glob("image*.hex"))]
    assert set(sizes) == {engine_vectors.RELEASE_WORDS, rules.IMAGE_WORDS}


def test_first_job_matches_a_fresh_model(tmp_path):
    engine_vectors.generate(tmp_path, seed=2, images=2, jobs=20)
    _, jobs = read_jobs(tmp_path)
    fields = jobs[0]
    payload = bytes(int(value, 16) for value in (tmp_path / "payload.hex").read_text().split())
    length, offset = int(fields[LENGTH], 16), int(fields[OFFSET], 16)
    model = Model(rules.read_image(tmp_path / "image0.hex"))
    verdict = model.frame(int(fields[CONTEXT], 16), payload[offset:offset + length], fields[FLOW_START] == "1",
                          corrected=fields[ECC] in ("1", "2", "5"), uncorrectable=fields[ECC] in ("3", "4", "5"))
    assert int(fields[STATUS], 16) == verdict.status
    assert int(fields[BITMAP], 16) == verdict.rule_bitmap
    assert int(fields[COUNT], 16) == verdict.match_count
    assert int(fields[WORD2], 16) == model.contexts[int(fields[CONTEXT], 16)].words()[2]


def test_a_follower_and_a_load_get_one_verdict(tmp_path):
    engine_vectors.generate(tmp_path, seed=3, images=2, jobs=20)
    _, jobs = read_jobs(tmp_path)
    follow = [fields for fields in jobs if fields[DISPATCH] == "1"]
    load = [fields for fields in jobs if fields[DISPATCH] == "2"]
    assert follow and len(follow) == len(load)
    for first, second in zip(follow, load):
        assert first[STATUS:WORD2 + 1] == second[STATUS:WORD2 + 1]


def test_a_gated_rule_matches_on_a_carried_first_byte():
    rule_list, words = engine_vectors.compile_lines([engine_vectors.rule_line(1, "GET ", offset=100)])
    model = Model(words)
    model.frame(7, b"x" * 100, flow_start=True)
    verdict = model.frame(7, b"GET / HTTP/1.1")
    assert (verdict.first_valid, verdict.first_rule, verdict.first_offset) == (True, 1, 3)

    model.frame(8, b"x" * 99, flow_start=True)
    assert not model.frame(8, b"GET / HTTP/1.1").first_valid


def test_a_run_that_misses_a_case_is_refused(tmp_path, monkeypatch):
    monkeypatch.setattr(engine_vectors, "play", lambda *arguments, **options: None)
    missing = engine_vectors.generate(tmp_path, seed=1, images=2, jobs=5)
    assert "event above 65,535" in missing and "release image after events" not in missing
