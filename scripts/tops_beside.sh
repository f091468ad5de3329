#!/bin/bash
# ==============================================================================
# scripts/tops_beside.sh TOP: a top's base flow and rounds beside the slice's chain
# ==============================================================================
#
#   python3 scripts/drgate.py > drgate.log &      (the detailed-routing gate)
#   make fecd_slice-views > slice.log &          (the slice's chain)
#   scripts/tops_beside.sh fecd > fecd.log & scripts/tops_beside.sh fecd_revb > fecd_revb.log &
#   (then make signoff, which finds every level built)
#
# make signoff builds the slice's base flow and seven steps first and the
# tops after them, and would start a top's rounds beside this script's once
# the slice is built; so the slice's chain runs by its own target. A top step
# reads only the slice views that SLICE_VIEWS_* names (the Makefile), so each
# is run here as soon as those views are made, with the Makefile's own
# commands and thread counts: the base flow with the base slice views (the
# flow's targets up to global route and finish, as the Makefile's
# LEVEL-finish runs them), then each round's database and its report and GDS
# by make. Both base flows and Rev B's first round read the base slice
# views; the base top's first round and both tops' later rounds read the
# final slice's (eco7), so they wait for the slice's last step. Run with the
# gate, since a top's detailed routing cannot share the machine's memory
# with the slice's.
set -u
top=$1
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
slice=$root/build/flow/fecd_slice/results/asap7/fecd_slice
results=$root/build/flow/$top/results/asap7/$top
say() { date -u "+%T $top: $*"; }

# A slice variant's views are made once its fast view is written and its
# view sessions have ended
views_ready() {
  until [ -f "$slice/$1/fecd_slice_fast.lib" ] && \
        ! pgrep -f "$([ "$1" = base ] || echo "FLOW_VARIANT=$1 ")run RUN_SCRIPT=$root/flow/scripts/abstract.tcl" >/dev/null; do
    sleep 60
  done
  say "slice $1 views made"
}
step() {
  say "make $1"
  nice -n 10 make --no-print-directory "$results/$1" || { say "$1 FAILED"; exit 1; }
  say "$1 done"
}

views_ready base
# The flow commands as the Makefile's LEVEL-finish gives them
orfs() { make --no-print-directory -s --eval "print-orfs: ; \$(info \$(call orfs,$top,$1))" print-orfs 2>/dev/null; }
flow=$(orfs _flow); route=$(orfs _route)
case "$flow $route" in *SLICE_RESULTS=$slice/base*SLICE_RESULTS=$slice/base*) ;; *) say "base flow does not read the base slice views"; exit 1;; esac
eval nice -n 10 "$flow" "$results/base/5_1_grt.odb" || { say "global route FAILED"; exit 1; }
eval nice -n 10 "$route" finish || { say "finish FAILED"; exit 1; }
say "base flow done"
final=$(make --no-print-directory -s --eval 'print-variant: ; $(info $(call variant,fecd_slice))' print-variant 2>/dev/null)
for round in eco eco2 eco3; do
  views=$(make --no-print-directory -s --eval "print-views: ; \$(info \$(SLICE_VIEWS_${top}_$round))" print-views 2>/dev/null)
  [ "$views" = "$final" ] && views_ready "$views"
  step "$round/6_1_fill.odb"
  step "$round/6_final.gds"
done
say "rounds done"
