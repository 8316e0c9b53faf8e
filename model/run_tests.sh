#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_tests.sh : reference model test suite
# ----------------------------------------------------------------------------
set -u

export PYTHONDONTWRITEBYTECODE=1

here="$(cd "$(dirname "$0")" && pwd)"

if ! python3 -c "import pytest" 2>/dev/null; then
  echo "run_tests.sh: pytest is not installed (pip install -r model/requirements.txt)" >&2
  exit 1
fi

python3 -m pytest -q -p no:cacheprovider "$here/tests" "$@"
status=$?

# pytest exits 5 when it collects nothing, which must not pass
if [ "$status" -eq 5 ]; then
  echo "run_tests.sh: no test collected" >&2
  exit 1
fi
exit "$status"
