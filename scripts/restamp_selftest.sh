#!/usr/bin/env bash
# Self-test of scripts/restamp.py (make restamp-selftest): in a scratch git
# repository, a file whose content is unchanged after a fresh checkout gets
# its first date back, a changed file keeps its new date, and a list with an
# unparsed line stops the script. RESTAMP names the script under test.
set -euo pipefail
restamp="${RESTAMP:-$(cd "$(dirname "$0")" && pwd)/restamp.py}"
work="$(mktemp -d)"
trap 'rm -rf "$work"' EXIT
cd "$work"
git init -q repo
cd repo
echo same > kept.txt
echo old > changed.txt
git add kept.txt changed.txt
git -c user.name=selftest -c user.email=selftest@localhost commit -q -m files
touch -d '2001-01-01 00:00:00' kept.txt changed.txt
python3 "$restamp" "$work/list.tsv" --root . 2>/dev/null
# A fresh checkout: every date is new, one content changed
touch kept.txt changed.txt
echo new > changed.txt
python3 "$restamp" "$work/list.tsv" --root . 2>/dev/null
first=$(date -d '2001-01-01 00:00:00' +%s)
status=0
[ "$(stat -c %Y kept.txt)" = "$first" ] || { echo "FAIL kept.txt did not get its first date back"; status=1; }
[ "$(stat -c %Y changed.txt)" != "$first" ] || { echo "FAIL changed.txt took the old date of other content"; status=1; }
printf 'broken line\n' >> "$work/list.tsv"
if python3 "$restamp" "$work/list.tsv" --root . 2>/dev/null; then
  echo "FAIL an unparsed list line was accepted"; status=1
fi
[ $status -eq 0 ] && echo 'RESTAMP SELFTEST PASS'
exit $status
