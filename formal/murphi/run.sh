#!/usr/bin/env bash
# usage: formal/murphi/run.sh [build folder]
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=${1:-$root/build/murphi}
threads=${MURPHI_THREADS:-2}
limit=${MURPHI_SECONDS:-300}
mkdir -p "$out"

if ! command -v rumur >/dev/null && [ "$EUID" -eq 0 ] && command -v apt-get >/dev/null; then
  apt-get update -qq && DEBIAN_FRONTEND=noninteractive apt-get install -y -qq rumur >/dev/null || true
fi

for tool in rumur gcc timeout; do
  if ! command -v "$tool" >/dev/null; then
    echo "FAIL: $tool not found (apt-get install rumur gcc coreutils)"
    exit 1
  fi
done

failed=0
passed=0

# verify MODEL NAME: build and run one model, leaving its log in $out/NAME.log
verify() {
  local model=$1 name=$2
  rumur --threads "$threads" --deadlock-detection stuck "$model" -o "$out/$name.c"
  gcc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread
  local status=0
  timeout "$limit" "$out/$name" >"$out/$name.log" 2>&1 || status=$?
  return $status
}

# models that must pass
for model in "$here/regbus.m" "$here/regbus_engine.m" "$here/slots.m"; do
  name=$(basename "$model" .m)
  status=0
  verify "$model" "$name" || status=$?
  states=$(grep -o '[0-9]* states, [0-9]* rules fired in [0-9]*s' "$out/$name.log" | tail -1 || true)
  if [ "$status" -eq 0 ] && grep -q 'No error found' "$out/$name.log"; then
    echo "PASS: $name ($states)"
    passed=$((passed + 1))
  elif [ "$status" -eq 124 ]; then
    echo "FAIL: $name ran past $limit s"
    failed=$((failed + 1))
  else
    echo "FAIL: $name, see $out/$name.log"
    grep -A2 'error trace for' "$out/$name.log" || true
    failed=$((failed + 1))
  fi
done

# mutants, each caught by one of its expected assertions, because with several
# threads the first counterexample found can vary
mutant() {
  local name=$1 source=$2 from=$3 to=$4 expect=$5
  sed "s/$from/$to/" "$source" >"$out/$name.m"
  if cmp -s "$source" "$out/$name.m"; then
    echo "FAIL: mutant $name did not apply"
    failed=$((failed + 1))
    return
  fi
  local status=0
  verify "$out/$name.m" "$name" || status=$?
  if [ "$status" -ne 0 ] && [ "$status" -ne 124 ] && grep -Eq "Assertion failed.*($expect)" "$out/$name.log"; then
    echo "PASS: mutant $name caught ($(grep -Eo "($expect)" "$out/$name.log" | head -1))"
    passed=$((passed + 1))
  else
    echo "FAIL: mutant $name not caught, see $out/$name.log"
    failed=$((failed + 1))
  fi
}

# tables written a cycle ahead of the slot state
mutant slots_early "$here/slots.m" \
  'TABLES_WITH_STATE: true;' \
  'TABLES_WITH_STATE: false;' \
  'slot reads ready for the window being written'

# replay keyed on the last sequence number only
mutant regbus_lastonly "$here/regbus.m" \
  'if message.session = device_session \& message.seq = device_last + 1 then' \
  'if message.seq != device_last then' \
  'write ran twice|write ran out of order|write ran after a newer session was acknowledged'

# engine takes the next datagram while the transmitter still needs the response
mutant engine_stall "$here/regbus_engine.m" \
  'if in_valid \& !valid_before \& !taken_before then' \
  'if in_valid \& !taken_before then' \
  'response status differs from the session rule|response count differs from the session rule|response carries another request.s data'

# takes not checked against the window number
mutant slots_nowindow "$here/slots.m" \
  'if shown(reader_slot) \& window_table\[reader_slot\] = reader_window then' \
  'if shown(reader_slot) then' \
  'host reads data of another window'

# chunks sent without the hold of the take
mutant slots_noheld "$here/slots.m" \
  'if held then' \
  'if true then' \
  'host reads data of another window'

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
