# ----------------------------------------------------------------------------
# test_cases.py : committed case files match their generator
# ----------------------------------------------------------------------------
import subprocess
import sys
from pathlib import Path

MODEL = Path(__file__).resolve().parents[1]
CASES = MODEL.parent / "tests" / "cases"


def test_case_files_are_current(tmp_path):
    subprocess.run([sys.executable, str(MODEL / "make_cases.py"), "--out", str(tmp_path)],
                   check=True, capture_output=True)
    written = sorted(path.name for path in tmp_path.glob("*.hex"))
    assert written
    for name in written:
        assert (CASES / name).read_text() == (tmp_path / name).read_text(), name
        assert (CASES / name).stat().st_size < 200 * 1024
