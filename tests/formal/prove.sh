#!/bin/bash
# Equivalence proofs of sign-off's surviving reset mutants, into build/formal
set -euo pipefail
cd "$(dirname "$0")"
out=../../build/formal
mkdir -p $out

status=0
for proof in link_next_valid rx_alive_meta; do
    rm -rf $out/${proof}_*
    if sby -f $proof.sby --prefix $out/$proof > $out/$proof.log 2>&1; then
        echo "$proof: as expected"
    else
        echo "$proof: FAIL (see build/formal/$proof.log)"
        status=1
    fi
    grep -h "summary: engine_0 (abc pdr) returned\|DONE" $out/$proof.log | sed 's/^SBY [0-9:]* //'
done
exit $status
