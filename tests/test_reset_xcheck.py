import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def run(*arguments):
    return subprocess.run([sys.executable, "scripts/reset_xcheck.py", *arguments], cwd=ROOT,
                          capture_output=True, text=True, timeout=900)


def test_undriven_reset_fails():
    result = run("--inject", "--build", "build/reset_xcheck/test")
    assert result.returncode == 1
    assert "FAIL" in result.stdout + result.stderr
