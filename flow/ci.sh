#!/usr/bin/env bash
# Landing checks: model tests, sign-off's function checks, the flows through
# placement with their own checks, and the early sign-off of each level.
set -u -o pipefail
cd "$(dirname "$0")/.."

# The top is placed on tile views from the placed tile, because routing the
# tile would take most of an hour
export TILE_VIEW_STAGE=3_place

STEP_LOGS=build/ci
source flow/steps.sh

# Reference model
step model python3 -m pytest -q model

# Function checks on RTL, with coverage since RTL freeze. The top's mutants
# take about 15 minutes, so that run goes alongside the flows, on cores of
# its own.
step signoff-tile signoff run signoff/dpe_tile.toml --only lock,design,bench,coverage,mutants -j 4 --out build/ci/signoff_tile
signoff run signoff/dpe.toml --only lock,design,bench,coverage,mutants -j 6 --out build/ci/signoff_top > build/ci/signoff-top.log 2>&1 &
top_function=$!

# Flows through placement, with their checks
step flow-tile make ci-tile tile-place
step early-tile signoff run signoff/dpe_tile.toml --early build/dpe_tile/3_place.odb -j 4
step flow-top make ci-top tile-views
step early-top signoff run signoff/dpe.toml --early build/dpe/4_place.odb -j 4

# Own checks
step own-checks make own-checks

echo "== signoff-top"
if wait $top_function; then
    passed=$((passed + 1))
    echo "   pass"
else
    failed=$((failed + 1))
    failures+=("signoff-top")
    echo "   FAIL, last lines of build/ci/signoff-top.log:"
    tail -25 build/ci/signoff-top.log | sed 's/^/   | /'
fi

finish_steps
