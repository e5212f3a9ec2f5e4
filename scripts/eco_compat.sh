#!/bin/bash
# usage: eco_compat.sh RELEASED_RTL PATCHED_RTL LOG
set -u
released=$1
patched=$2
log=$3

fail() {
  echo "ECO COMPAT FAIL: $1"
  exit 1
}

command -v yosys > /dev/null || fail "yosys is not installed"
for file in "$released/rpdcch_pkg.sv" "$released/crc_check.sv" "$patched/rpdcch_pkg.sv" "$patched/crc_check.sv"; do
  [ -f "$file" ] || fail "no $file"
done

# The patched check with every AS bit clear must equal the released one, state for state.
script=$(mktemp)
cat > "$script" <<YS
read_slang $released/rpdcch_pkg.sv $released/crc_check.sv --top crc_check
rename crc_check gold
read_slang $patched/rpdcch_pkg.sv $patched/crc_check.sv --top crc_check
rename crc_check gate

select -assert-count 1 gate/w:rnti_as
delete -port gate/rnti_as
cd gate
connect -set rnti_as 4'b0000
cd

proc
opt_clean
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq 5
equiv_induct -seq 5
equiv_status -assert
YS
mkdir -p "$(dirname "$log")"
timeout 1200 yosys -q -l "$log" -s "$script" > /dev/null 2>&1
status=$?
rm -f "$script"
grep -E "Of those cells|Equivalence successfully proven|ERROR" "$log" | tail -3
[ $status -eq 124 ] && fail "yosys ran past 20 minutes, see $log"
[ $status -eq 0 ] && grep -q "Equivalence successfully proven" "$log" || fail "the patched crc_check with AS clear differs from the release, see $log"
echo "ECO COMPAT PASS: the patched crc_check with every AS bit clear equals release 1.0.1's"
