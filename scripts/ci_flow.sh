#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

cores="${NUM_CORES:-8}"
make NUM_CORES="$cores" place

# A constraint that names nothing is only a warning to the timer.
status=0
if grep -E '^\[WARNING STA-[0-9]+\] .* not found' build/flow/2_floorplan.log build/flow/3_pdn.log build/flow/4_place.log; then
    echo "ci_flow: a constraint matches nothing" >&2
    status=1
fi

# placement legality, unconstrained endpoints and supply connections are
# checked at the end of the placement stage, which fails on any of them
grep -E '^(unconstrained endpoints|placement|supply) ' build/flow/reports/4_place.rpt

make NUM_CORES="$cores" check-floorplan || status=1

signoff run signoff/dorab_lsd.toml --early build/flow/4_place.odb || status=1

exit $status
