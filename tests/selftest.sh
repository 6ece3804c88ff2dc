#!/usr/bin/env bash
# each own check must pass on a good input and fail on a bad one
set -u
cd "$(dirname "$0")/.."

status=0

expect() {
  local want=$1
  shift
  "$@" > /dev/null 2>&1
  local got=$?
  if [ "$want" = pass ] && [ $got -ne 0 ]; then
    echo "selftest: expected a pass: $*"
    status=1
  elif [ "$want" = fail ] && [ $got -eq 0 ]; then
    echo "selftest: expected a failure: $*"
    status=1
  else
    echo "selftest: $want as expected: $*"
  fi
}

expect pass python3 scripts/check_withdrawn.py tests/cases/withdrawn/good_netlist.v
expect fail python3 scripts/check_withdrawn.py tests/cases/withdrawn/bad_netlist.v
expect fail python3 scripts/check_withdrawn.py tests/cases/withdrawn/missing.v

expect pass python3 scripts/vt_share.py tests/cases/vt_share/within_limit.v
expect fail python3 scripts/vt_share.py tests/cases/vt_share/slvt_heavy.def

# a command that fails, and for the reason given
fails_with() {
  local reason=$1 output
  shift
  output=$("$@" 2>&1)
  [ $? -ne 0 ] && grep -qF -- "$reason" <<< "$output"
}
selftest=build/checks/selftest
mkdir -p $selftest

expect pass python3 scripts/check_macro_map.py tests/cases/macro_map/good.tsv
expect pass fails_with "u_part5 holds 7 register files" python3 scripts/check_macro_map.py tests/cases/macro_map/missing_bank.tsv
expect pass fails_with "u_part1 holds 9 register files" python3 scripts/check_macro_map.py tests/cases/macro_map/moved_bank.tsv
expect pass fails_with "names fakeram7_64x256" python3 scripts/check_macro_map.py tests/cases/macro_map/withdrawn.tsv
expect pass fails_with "cannot read" python3 scripts/check_macro_map.py tests/cases/macro_map/missing.tsv

mkdir -p $selftest/abstract
python3 tests/cases/abstract/make_gds.py $selftest/abstract
abstract="python3 scripts/check_abstract.py --lef tests/cases/abstract/block.lef --layer M5=50/0"
expect pass $abstract --gds $selftest/abstract/good.gds
expect pass fails_with "lie outside the abstract" $abstract --gds $selftest/abstract/bad.gds
expect pass fails_with "cannot read" $abstract --gds $selftest/abstract/missing.gds
expect pass fails_with "has no shape on M6" $abstract --gds $selftest/abstract/good.gds --layer M6=60/0

manifest="python3 scripts/handoff_manifest.py --out $selftest/manifest.tsv"
expect pass $manifest tests/cases/handoff/good --run top-final tlsu/tlsu.v --run signoff tlsu/tlsu.lef \
  --run handoff macro_map.tsv
expect pass fails_with "tlsu/tlsu.lef is empty" $manifest tests/cases/handoff/empty \
  --run top-final tlsu/tlsu.v --run signoff tlsu/tlsu.lef
expect pass fails_with "tlsu/tlsu.gds is missing" $manifest tests/cases/handoff/good \
  --run top-final tlsu/tlsu.v tlsu/tlsu.gds --run signoff tlsu/tlsu.lef --run handoff macro_map.tsv
expect pass fails_with "macro_map.tsv is in the folder but no run lists it" $manifest tests/cases/handoff/good \
  --run top-final tlsu/tlsu.v --run signoff tlsu/tlsu.lef

expect pass fails_with "instances without a cell" env FLAT_MODE=func FLAT_CORNER=SS \
  FLAT_PART=tests/cases/flat/unknown_cell FLAT_OUT=$selftest/flat sta -no_init -exit scripts/flat_timing.tcl
expect pass fails_with "cannot read" env FLAT_MODE=func FLAT_CORNER=SS \
  FLAT_PART=tests/cases/flat/no_parasitics FLAT_OUT=$selftest/flat sta -no_init -exit scripts/flat_timing.tcl

expect pass fails_with "cannot read" env CLOCK_CORNER=SS CLOCK_LEVEL=tests/cases/flat/no_parasitics \
  CLOCK_OUT=$selftest/clock openroad -no_init -no_splash -exit scripts/clock_report.tcl

# a model of a small netlist, right, 100 ps optimistic in setup, without a pin, and
# without the netlist's parasitics
model_check() {
  local out=$selftest/$1 lib=$2 spef=$3 side
  rm -rf $out && mkdir -p $out
  for side in netlist model; do
    env MODEL_SIDE=$side MODEL_LEVEL=tiny MODEL_CORNER=SS MODEL_OUT=$out MODEL_SDC=tests/cases/model/tiny.sdc \
      MODEL_NETLIST=tests/cases/model/tiny.v MODEL_SPEF=$spef MODEL_LIB=$lib \
      sta -no_init -exit scripts/model_check.tcl || return 1
  done
  python3 scripts/model_compare.py $out --level tiny --corners SS
}
sed '/setup_rising/,/hold_rising/ s/"42.4"/"-60"/' tests/cases/model/tiny.lib > $selftest/model_optimistic.lib
sed 's/pin (q)/pin (q_out)/' tests/cases/model/tiny.lib > $selftest/model_renamed.lib
expect pass model_check model_good tests/cases/model/tiny.lib tests/cases/model/tiny.spef
expect pass fails_with "ps more optimistic than the netlist" model_check model_optimistic \
  $selftest/model_optimistic.lib tests/cases/model/tiny.spef
expect pass fails_with "ports of tiny differ" model_check model_renamed $selftest/model_renamed.lib \
  tests/cases/model/tiny.spef
expect pass fails_with "cannot read" model_check model_no_parasitics tests/cases/model/tiny.lib \
  tests/cases/model/missing.spef

# chain 3 cut short by one flop in a copy
sed '/d_third/,/QN/ s/\.SI(d1)/.SI(d0)/' tests/cases/scan/tlsu_part.v > $selftest/scan_broken.v
expect pass make --no-print-directory scan-shift-netlist SCAN_NETLIST=tests/cases/scan/tlsu_part.v \
  SCAN_OUT=$selftest/scan_good
expect pass make --no-print-directory scan-shift-netlist SCAN_NETLIST=tests/cases/scan/tlsu_part.v \
  SCAN_OUT=$selftest/scan_verilator SCAN_SIMULATOR=verilator
expect pass fails_with "SCAN FAIL" make --no-print-directory scan-shift-netlist \
  SCAN_NETLIST=tests/cases/scan/tlsu_part.v SCAN_SIMULATE=$selftest/scan_broken.v SCAN_OUT=$selftest/scan_broken
expect pass fails_with "chain 3 forks" python3 scripts/scan_shift.py $selftest/scan_broken.v --top tlsu_part \
  --out $selftest/scan_traced
printf 'scan: chain %d has %d flops\n' 0 3 1 4 2 2 3 4 > $selftest/stitch.log
expect pass fails_with "chain 3 of tlsu_part holds 5 scan flops" python3 scripts/scan_shift.py \
  tests/cases/scan/tlsu_part.v --top tlsu_part --out $selftest/scan_logged --stitch-log tlsu_part=$selftest/stitch.log

# the top over eight copies of the small partition, chain 36 cut short by one flop in a copy
top_scan="tests/cases/scan/tlsu.v tests/cases/scan/tlsu_part.v"
sed '/chain36_1/,/QN/ s/\.SI(q36_0)/.SI(in36)/' tests/cases/scan/tlsu.v > $selftest/scan_top_broken.v
expect pass make --no-print-directory scan-shift-netlist SCAN_TOP=tlsu SCAN_NETLIST="$top_scan" \
  SCAN_OUT=$selftest/scan_top_good
expect pass fails_with "SCAN FAIL" make --no-print-directory scan-shift-netlist SCAN_TOP=tlsu SCAN_NETLIST="$top_scan" \
  SCAN_SIMULATE="$selftest/scan_top_broken.v tests/cases/scan/tlsu_part.v" SCAN_OUT=$selftest/scan_top_broken
expect pass fails_with "chain 36 forks" python3 scripts/scan_shift.py $selftest/scan_top_broken.v \
  tests/cases/scan/tlsu_part.v --top tlsu --out $selftest/scan_top_traced
printf 'scan: chain %d has %d flops\n' 32 4 33 3 > $selftest/top_stitch.log
expect pass fails_with "chain 33 of tlsu holds 2 scan flops" python3 scripts/scan_shift.py $top_scan \
  --top tlsu --out $selftest/scan_top_logged --stitch-log tlsu=$selftest/top_stitch.log

# a command's output holds one line and lacks another, whatever its exit
says() {
  local present=$1 absent=$2 output
  shift 2
  output=$("$@" 2>&1)
  grep -qF -- "$present" <<< "$output" && ! grep -qF -- "$absent" <<< "$output"
}

# the scan part of the top's floorplan check, on a DEF of the top's own chains alone,
# whose other parts fail for want of partitions
lef=$FLOW_HOME/platforms/asap7/lef
chain_check="openroad -no_init -no_splash -exit flow/checks/top_floorplan.tcl"
sed 's/( chain36_1 SI ) //' tests/cases/scan/tlsu_chains.def > $selftest/chains_broken.def
expect pass says "PASS scan/flops" "FAIL scan/" env TOP_DEF=tests/cases/scan/tlsu_chains.def \
  TOP_CONFIG=flow/tlsu/config.mk TOP_LEFS="$lef/asap7_tech_1x_201209.lef $lef/asap7sc7p5t_28_R_1x_220121a.lef" $chain_check
expect pass fails_with "FAIL scan/chain36" env TOP_DEF=$selftest/chains_broken.def \
  TOP_CONFIG=flow/tlsu/config.mk TOP_LEFS="$lef/asap7_tech_1x_201209.lef $lef/asap7sc7p5t_28_R_1x_220121a.lef" $chain_check

# the sign-off's constraints in the libraries' units: 0.909 ns read as 909 ps
mode_sdc="env MODE_OUT=$selftest/mode.sdc MODE_LIBS=$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
  MODE_NETLIST=tests/cases/handoff/good/tlsu/tlsu.v MODE_TOP=tlsu sta -no_init -exit scripts/mode_sdc.tcl"
expect pass says "mode sdc: clk_core 909.0 ps" "FAIL" env MODE_RUN=tests/cases/handoff/run $mode_sdc
expect pass fails_with "sets no units" env MODE_RUN=tests/cases/handoff/run_without_units $mode_sdc
expect pass fails_with "cannot read" env MODE_RUN=tests/cases/handoff/no_run $mode_sdc

expect pass make --no-print-directory xcheck CHECKS_DIR=$PWD/$selftest
expect pass fails_with "unknown control output" make --no-print-directory xcheck CHECKS_DIR=$PWD/$selftest \
  XCHECK_PLUSARGS=+unknown_input

exit $status
