#!/bin/bash
# The chain walk and the chain comparison on good and bad DEFs
set -u
here=tests/scan_chains
missed=0

expect() {
  local want=$1 name=$2 text=$3
  shift 3
  local output status
  output=$("$@" 2>&1)
  status=$?
  if { [ "$want" = pass ] && [ $status -eq 0 ]; } || { [ "$want" = fail ] && [ $status -ne 0 ]; } \
     && grep -q -- "$text" <<< "$output"; then
    echo "${want}ed as it should: $name"
  else
    echo "MISS $name: expected to $want with '$text', exit $status"
    echo "$output"
    missed=1
  fi
}

expect pass walk 'chain 0: 2 flops' python3 scripts/def_chains.py $here/chain.def
expect fail walk_broken 'on no chain' python3 scripts/def_chains.py $here/broken.def
expect pass walk_spare 'spare flops off the chains, tied: 1 (spare_00_flop)' python3 scripts/def_chains.py $here/spare.def
expect fail walk_spare_untied 'on no chain' python3 scripts/def_chains.py $here/spare_loose.def
expect pass compare 'compare_chains: pass' python3 scripts/compare_chains.py $here/chain.def $here/chain.def
expect fail compare_resized 'chains differ' python3 scripts/compare_chains.py $here/chain.def $here/resized.def
expect pass compare_listed 'compare_chains: pass' python3 scripts/compare_chains.py $here/chain.def $here/added.def \
  --added $here/added.txt
expect fail compare_unlisted 'chains differ' python3 scripts/compare_chains.py $here/chain.def $here/added.def
expect fail compare_listed_missing 'listed flops found' python3 scripts/compare_chains.py $here/chain.def $here/added.def \
  --added $here/ghost.txt

[ $missed -eq 0 ] && echo "PASS scan chain scripts" || { echo "FAIL scan chain scripts"; exit 1; }
