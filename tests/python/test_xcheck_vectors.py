import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tb"))

import xcheck_vectors


def test_vectors_are_written(tmp_path, capsys):
    assert xcheck_vectors.main(["--out", str(tmp_path)]) == 0
    sizes = [int(line, 16) for line in (tmp_path / "xcheck.sizes.hex").read_text().split()]
    assert sizes[0] == len(xcheck_vectors.SCRIPT)
    assert len((tmp_path / "xcheck.image.hex").read_text().split()) == 709
    assert len((tmp_path / "xcheck.verdicts.hex").read_text().split()) == 6 * sizes[0]
    assert len((tmp_path / "xcheck.evictions.hex").read_text().split()) == sizes[3]
    assert "every event moved by a byte changes a verdict" in capsys.readouterr().out


def test_missing_example_is_found(tmp_path, monkeypatch, capsys):
    plants = {name: dict(values) for name, values in xcheck_vectors.PLANTS.items()}
    del plants["a"][127]
    monkeypatch.setattr(xcheck_vectors, "PLANTS", plants)
    assert xcheck_vectors.main(["--out", str(tmp_path)]) == 1
    assert "changes no verdict: 128-1" in capsys.readouterr().err


def test_missing_relation_is_found(tmp_path, monkeypatch, capsys):
    script = list(xcheck_vectors.SCRIPT)
    script[7] = script[7][:6] + (True,)
    monkeypatch.setattr(xcheck_vectors, "SCRIPT", script)
    assert xcheck_vectors.main(["--out", str(tmp_path)]) == 1
    assert "first byte behind the flow's previous frame" in capsys.readouterr().err
