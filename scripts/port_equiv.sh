#!/bin/sh
# Proves that the event port of this checkout computes what the port of a reference commit computes, with
# Yosys's equivalence passes on both ports after elaboration (registers matched by name, two cycles of
# sequence). It was written for the change that moved the judge arithmetic into units of its own
# (tmx_add_sub, tmx_less, tmx_expiry), where the reference is the commit before it.
#   scripts/port_equiv.sh REF [PORT_FILE]
# PORT_FILE replaces rtl/tmx_port.sv of this checkout, so that a deliberately wrong port can be shown to fail.
# Exit 0 only when every equivalence cell is proven.
set -eu
ref=$1
port=${2:-rtl/tmx_port.sv}
here=$(pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
for unit in tmx_adder tmx_counter tmx_clock_gate tmx_port; do
  git show "$ref:rtl/$unit.sv" > "$work/ref_$unit.sv"
done
lib=${PLATFORM_DIR:-/opt/orfs/flow/platforms/ihp-sg13g2}/lib/sg13g2_stdcell_typ_1p20V_25C.lib
test -f "$lib"
new=""
for unit in tmx_adder tmx_add_sub tmx_less tmx_expiry tmx_counter tmx_clock_gate; do
  new="$new $here/rtl/$unit.sv"
done
cat > "$work/equiv.ys" <<YS
read_liberty -lib $lib
read_slang -D SYNTHESIS --ignore-assertions --top tmx_port $work/ref_tmx_adder.sv $work/ref_tmx_counter.sv $work/ref_tmx_clock_gate.sv $work/ref_tmx_port.sv
prep -top tmx_port
flatten
rename tmx_port gold
design -stash gold
read_liberty -lib $lib
read_slang -D SYNTHESIS --ignore-assertions --top tmx_port $new $here/$port
prep -top tmx_port
flatten
rename tmx_port gate
design -stash gate
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make gold gate equiv
hierarchy -top equiv
async2sync
equiv_simple -seq 2
equiv_status -assert
YS
yosys -q -l "$work/equiv.log" "$work/equiv.ys" > /dev/null 2>&1 || status=$?
grep -E 'Of those cells|unproven|successfully' "$work/equiv.log" | sed 's/^ *//'
if [ "${status:-0}" -ne 0 ] || ! grep -q 'Equivalence successfully proven' "$work/equiv.log"; then
  echo "FAIL: port of this checkout against $ref"
  exit 1
fi
echo "PASS: port of this checkout against $ref"
