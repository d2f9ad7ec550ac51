#!/usr/bin/env bash
# Both levels from the sources to GDS, the whole sign-off of each, tile
# first, and the project's own checks on the final databases. Both sign-off
# runs write their figures to runs/signoff.csv (--record). The hardening
# steps take the thread count from OPENROAD_THREADS (flow/common.mk).
set -u -o pipefail
cd "$(dirname "$0")/.."

STEP_LOGS=build/signoff_steps
source flow/steps.sh
jobs=${SIGNOFF_JOBS:-8}

step tile make tile-final tile-views
step signoff-tile signoff run signoff/dpe_tile.toml -j "$jobs" --record
step top make top-final
step signoff-top signoff run signoff/dpe.toml -j "$jobs" --record
step own-final make own-final
step own-flat make -k -j3 own-flat
step own-clock make -k -j2 own-clock
step own-scan-top make own-scan-top OWN_SCAN_TOP_DESIGN=build/dpe/8_final.v OWN_SCAN_TILE_DESIGN=build/dpe_tile/6_final.v
step own-power make own-power
step own-ir make own-ir

for level in tile top; do
    verdict=$(grep -h '^SIGNOFF' "$STEP_LOGS/signoff-$level.log" 2> /dev/null | tail -1)
    echo "$level: ${verdict:-no verdict}"
done
finish_steps
