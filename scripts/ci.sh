#!/usr/bin/env bash
set -u -o pipefail
cd "$(dirname "$0")/.."

LOGS=build/ci
mkdir -p "$LOGS"
passed=0
failed=0
unlisted=()

# A failure that signoff/pending lists by its key (own checks have no colon) is open,
# and any other fails the run.
pending() {
  grep -qE "^$1([[:space:]]|$)" signoff/pending 2>/dev/null
}

record() {
  local key=$1 ok=$2 detail=$3
  if [ "$ok" -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS $key: $detail"
  else
    failed=$((failed + 1))
    if pending "$key"; then
      echo "FAIL $key: $detail (listed in signoff/pending)"
    else
      echo "FAIL $key: $detail"
      unlisted+=("$key")
    fi
  fi
}

# A step's verdict is its exit status; its log stays in build/ci.
step() {
  local key=$1
  shift
  local start=$SECONDS
  "$@" > "$LOGS/$key.log" 2>&1
  local status=$?
  record "$key" "$status" "$(grep -v '^make' "$LOGS/$key.log" | tail -1) ($((SECONDS - start)) s, $LOGS/$key.log)"
  return "$status"
}

# SIGN-OFF ON THE SOURCES
# At 93.75 MHz, the grade whose period is the shorter. It waits on the simulator's build
# and the mutants, so it runs beside the flow.
signoff run signoff/scppm_decoder_94mhz.toml --only lock,design,bench,coverage,mutants \
  --out build/signoff-ci > "$LOGS/signoff-sources.log" 2>&1 &
sources=$!
sources_start=$SECONDS

# The lock of the 78.125 MHz configuration, whose design description make writes
step design-78mhz make --no-print-directory design-78mhz
step lock-scppm_decoder signoff run signoff/scppm_decoder.toml --only lock --out build/signoff-lock-scppm_decoder

# FLOW THROUGH PLACEMENT
if step flow make --no-print-directory place timing; then
  step equivalence make --no-print-directory equiv
  step signoff-early signoff run signoff/scppm_decoder_94mhz.toml --early build/flow/results/8_detail_place.def \
    --out build/signoff-early

  # Each floorplan item counts alone
  make --no-print-directory check-floorplan > "$LOGS/floorplan.log" 2>&1
  while read -r verdict key detail; do
    record "${key%:}" "$([ "$verdict" = PASS ] && echo 0 || echo 1)" "$detail"
  done < <(grep -E "^(PASS|FAIL) floorplan-" "$LOGS/floorplan.log")
  if ! grep -qE "^check_floorplan \(placed\)" "$LOGS/floorplan.log"; then
    record floorplan-check 1 "the floorplan check did not finish, see $LOGS/floorplan.log"
  fi
  step floorplan-bad-input make --no-print-directory check-floorplan-bad
else
  for key in equivalence signoff-early floorplan-check floorplan-bad-input; do
    record "$key" 1 "not run: the flow failed"
  done
fi

wait "$sources"
sources_status=$?
record signoff-sources "$sources_status" \
  "$(tail -1 "$LOGS/signoff-sources.log") ($((SECONDS - sources_start)) s, $LOGS/signoff-sources.log)"

if [ "${#unlisted[@]}" -gt 0 ]; then
  echo "failures not listed in signoff/pending: ${unlisted[*]}"
fi
echo "$passed passed, $failed failed"
[ "${#unlisted[@]}" -eq 0 ]
