#!/usr/bin/env bash
# usage: tests/formal/mutant_proof.sh CASE [CHANGE]
# proves that a changed copy of the RTL drives the observed signals exactly as
# the RTL does after a reset. exits 0 on a proof, 1 on a counterexample and 2
# when neither is found or the proof cannot run
set -u -f
cd "$(dirname "$0")/../.."

name=${1:?case}
change=${2:-mutant}
root=$PWD
work=$(realpath -m "${MUTANT_PROOF_DIR:-build/formal}")/$name-$change
check=''
multiclock=off
depth=16

# cases
case $name in
  row_write_select)
    top=tlsu_part
    list=rtl/part.f
    file=rtl/part/tlsu_part.sv
    original='select_enable | write_valid'
    case $change in
      mutant) changed="select_enable | 1'b1" ;;
      dropped) changed='select_enable' ;;
      *) echo "unknown change $change"; exit 2 ;;
    esac
    keep='o:wr_*'
    cut='w:aligned_data w:select_treg w:select_transpose w:select_index w:select_esize w:select_count w:u_rob.coarse_write'
    shown='w:reset_n w:select_enable w:write_valid w:write_treg w:write_col w:write_index w:write_esize w:write_count w:write_data'
    multiclock=on
    ;;
  done_credit)
    top=tlsu
    list=rtl/top.f
    file=rtl/part/tlsu_part_rob.sv
    original=$'    if (!reset_n) begin\n      done_valid <= 1\'b0;'
    case $change in
      mutant) changed=$'    if (1\'b0) begin\n      done_valid <= 1\'b0;' ;;
      set) changed=$'    if (!reset_n) begin\n      done_valid <= 1\'b1;' ;;
      *) echo "unknown change $change"; exit 2 ;;
    esac
    # the done credit reaches nothing but the two credit registers
    check='select -assert-count 2 w:u_part*.u_rob.done_valid %co1 c:* %i'
    keep=''
    cut='w:u_part*.u_rob.coarse_valid'
    # past the 48 cycles of the first reset, so that a change that shows
    # after a release is found as a trace
    depth=64
    shown='w:u_gen.credit_valid w:u_tile.credit_valid w:u_reset.hold_count w:u_reset.reset_sample_n w:ctrl_rst_n w:west_rst_n w:part_rst_n w:u_part*.reset_n w:u_part*.u_rob.fine_valid'
    ;;
  entry_fields)
    top=tlsu_part_rob
    list=rtl/part.f
    file=rtl/part/tlsu_part_rob.sv
    original=$'      tlsu_clock_gate u_fields_gate (\n        .clk       (clk),\n        .reset_n   (reset_n),'
    case $change in
      mutant) changed=$'      tlsu_clock_gate u_fields_gate (\n        .clk       (clk),\n        .reset_n   (reset_n || entry == 21),' ;;
      open) changed=$'      tlsu_clock_gate u_fields_gate (\n        .clk       (clk),\n        .reset_n   (reset_n && entry != 21),' ;;
      *) echo "unknown change $change"; exit 2 ;;
    esac
    keep='o:*'
    cut='w:array_data'
    shown='w:awaiting_a w:awaiting_b w:entry_fault w:entry_fields w:line_valid w:line_slot w:line_fault w:line_data w:array_read w:array_read_address w:array_write'
    multiclock=on
    depth=14
    ;;
  *)
    echo "unknown case $name"
    exit 2
    ;;
esac

# changed copy
rm -rf "$work"
mkdir -p "$work/gold" "$work/gate"
files=$(grep -v '^\s*$' "$list")
for source in $files; do
  cp "$source" "$work/gold/"
  cp "$source" "$work/gate/"
done
python3 - "$work/gate/$(basename "$file")" "$original" "$changed" <<'PY' || exit 2
import sys
path, original, changed = sys.argv[1:]
text = open(path).read()
if text.count(original) != 1:
    print(f"FAIL: the text to change is found {text.count(original)} times in {path}, expected once")
    sys.exit(1)
open(path, "w").write(text.replace(original, changed, 1))
PY

side_script() {
  local side=$1
  echo "read_slang --ignore-assertions --top $top $(for source in $files; do printf '%s ' "$work/$side/$(basename "$source")"; done) $root/sim/ICGx1_ASAP7_75t_R.sv $root/sim/fakeregfile_128x64.sv"
  echo "hierarchy -top $top"
  echo "proc"
  echo "flatten"
  echo "hierarchy -top $top"
  if [ -n "$check" ]; then
    echo "opt_clean"
    echo "$check"
  fi
  for item in $cut $shown; do
    echo "select -assert-any $item"
  done
  echo "expose -input $cut"
  echo "delete -output o:* $([ -n "$keep" ] && echo "$keep %d")"
  echo "expose $shown"
  echo "opt_clean"
  echo "rename $top $side"
  echo "design -stash $side"
}

{
  echo "[options]"
  echo "mode prove"
  echo "depth $depth"
  echo "multiclock $multiclock"
  echo
  echo "[engines]"
  echo "smtbmc yices"
  echo
  echo "[script]"
  side_script gold
  side_script gate
  echo "design -copy-from gold -as gold gold"
  echo "design -copy-from gate -as gate gate"
  echo "miter -equiv -flatten -make_outputs gold gate miter"
  echo "hierarchy -top miter"
  echo "read_verilog -formal -sv $name.sv"
  echo "hierarchy -top miter_harness"
  echo "proc"
  echo "setundef -undriven -anyseq"
  echo "prep -top miter_harness"
  echo
  echo "[files]"
  echo "$root/tests/formal/$name.sv"
} > "$work/proof.sby"

# entry_fields takes 12 minutes beside a layout run and ran past 15 beside a
# sign-off run, so each proof gets 30 minutes before it counts as undecided
timeout "${MUTANT_PROOF_TIMEOUT:-1800}" sby -f "$work/proof.sby" > "$work/sby.log" 2>&1
status=$?
tail -n 3 "$work/sby.log"
if [ $status -eq 0 ] && grep -q 'DONE (PASS' "$work/sby.log"; then
  echo "PASS $name $change: observed signals equal after reset"
  exit 0
fi
if grep -q 'DONE (FAIL' "$work/sby.log"; then
  echo "FAIL $name $change: counterexample, see $work/sby.log"
  exit 1
fi
echo "FAIL $name $change: no proof (sby exit $status), see $work/sby.log"
exit 2
