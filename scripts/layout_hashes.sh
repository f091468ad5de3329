#!/bin/bash
# ==============================================================================
# layout_hashes.sh: content hashes of a step's final files
# ==============================================================================
#
#   scripts/layout_hashes.sh RESULTS_DIR...
#
# Prints, for each folder, the first 12 digits of the SHA-1 of its 6_final.v,
# of its 6_final.spef without the date, version, program, vendor and flow
# lines, and of its 6_final.def without comments and the version line, as the
# run records compare them. A missing file prints "missing" and fails.
set -u
status=0
for dir in "$@"; do
  hashes=()
  for file in 6_final.v 6_final.spef 6_final.def; do
    path=$dir/$file
    if [ ! -f "$path" ]; then
      hashes+=(missing)
      status=1
      continue
    fi
    case $file in
      *.spef) filter='/^\*\(DATE\|VERSION\|PROGRAM\|VENDOR\|DESIGN_FLOW\)/d' ;;
      *.def)  filter='/^ *#/d; /^VERSION /d' ;;
      *)      filter='' ;;
    esac
    hashes+=("$(sed "$filter" "$path" | sha1sum | cut -c1-12)")
  done
  printf '%s  %s  %s  %s\n' "${hashes[@]}" "$dir"
done
exit $status
