#!/bin/bash
# Flat timing checks against bad inputs

set -u
cases=tests/cases/timing
work=${TIMING_SELFTEST_DIR:-build/timing_selftest}
make_timing="${MAKE:-make} --no-print-directory -f scripts/timing/timing.mk"
failures=0

# Point the checks at the case design
design=(
  TIMING_TOP=case_top TIMING_PARTITION=case_head
  TIMING_TOP_NETLIST=$cases/top.v TIMING_TOP_SPEF=$cases/top.spef
  TIMING_PARTITION_NETLIST=$cases/head.v TIMING_PARTITION_SPEF=$cases/head.spef
  TIMING_SDC_func=$cases/case.func.sdc TIMING_SDC_shift=$cases/case.shift.sdc TIMING_SDC_capture=$cases/case.capture.sdc
  TIMING_PARTITION_SDC_func=$cases/case_head.func.sdc TIMING_PARTITION_SDC_shift=$cases/case_head.shift.sdc
  TIMING_PARTITION_SDC_capture=$cases/case_head.capture.sdc
)

# Run one check on one case and hold its verdict to the expected one
# $1 pass or fail, $2 case name, $3 target, $4 line the output must hold, then make variables
expect() {
  local verdict=$1 name=$2 target=$3 pattern=$4
  shift 4
  local log=$work/$name.$target.log
  mkdir -p $work
  $make_timing $target "${design[@]}" TIMING_DIR=$work/$name "$@" > $log 2>&1
  local status=$?
  if [ $verdict = pass ] && [ $status = 0 ]; then
    echo "timing self-test: $target on $name passes"
  elif [ $verdict = fail ] && [ $status != 0 ] && grep -q -- "$pattern" $log; then
    echo "timing self-test: $target on $name fails as it must: $(grep -m1 -- "$pattern" $log)"
  else
    echo "timing self-test: FAIL: $target on $name should $verdict (exit $status), see $log"
    tail -n 15 $log
    failures=$((failures + 1))
  fi
}

# Pass on the sound case
for target in check-timing-flat check-timing-handoff check-timing-clock-tree check-timing-boundary-hold check-timing-clock-slew; do
  expect pass good $target ""
done

# Show the partition's exceptions placed on the second instance
placed="u_head1: set_max_delay 12.5 -ignore_clock_latency -from [get_clocks clk_rd1] -to [get_clocks clk_div4]"
if grep -qF -- "$placed" $work/good/func/slow/session.log; then
  echo "timing self-test: the good case's session places $placed"
else
  echo "timing self-test: FAIL: the good case's session does not place $placed"
  failures=$((failures + 1))
fi

# Pass with a reset budget that holds only inside the partition
# The partition bounds rst_n from its port to 1.0 ns, which its own share
# meets and the path from the top's reset register does not. The bound
# stays with the partition, and the recovery and removal checks from
# clk_core time the path in the flat session.
port_bound=(TIMING_PARTITION_SDC_func=$cases/case_head.port_bound.sdc)
expect pass port_bound check-timing-flat "" "${port_bound[@]}"
log=$work/port_bound/func/slow/session.log
for line in \
  "u_head0: left with the partition, since it starts or ends at the partition's port: set_max_delay 1.0 -ignore_clock_latency -from \[get_ports rst_n\]" \
  "u_head0: left with the partition, since it starts or ends at the partition's port: set_false_path -hold -from \[get_ports rst_n\]" \
  "u_head0/rst_n: worst setup slack [0-9.]* ns, on clk_div[24] from u_reset/Q to u_head0/.*/RESET_B" \
  "u_head0/rst_n: worst hold slack [0-9.]* ns, on clk_div[24] from u_reset/Q to u_head0/.*/RESET_B"; do
  if grep -q -- "$line" $log; then
    echo "timing self-test: the port budget case's session shows: $(grep -m1 -- "$line" $log)"
  else
    echo "timing self-test: FAIL: the port budget case's session does not show: $line"
    failures=$((failures + 1))
  fi
done

# Fail without the partition's crossing exceptions
# The case's clk_div4 to clk_rd crossings are then timed as synchronous,
# as the read FIFO's were, and miss.
unbounded=(TIMING_PARTITION_SDC_func=$cases/case_head.unbounded.sdc)
expect fail unbounded check-timing-flat "FAIL: func slow clk_rd0 setup" "${unbounded[@]}"
expect fail unbounded check-timing-flat "FAIL: func fast clk_div4 hold .* at u_head0/u_rd_return/D" "${unbounded[@]}"

# Fail on a partition exception that names a missing register
expect fail unresolved check-timing-flat "pin u_head0/u_rd_sync/D does not resolve" TIMING_PARTITION_SDC_func=$cases/case_head.unresolved.sdc

# Fail on a partition exception between clocks that the top shares
expect fail shared check-timing-flat "set_multicycle_path on u_head0 would hold on clocks clk_div2 clk_div4 across the whole top" \
  TIMING_PARTITION_SDC_func=$cases/case_head.shared.sdc

# Fail on late partition clocks
# The partition's clk_div2 register and its memory take their clocks
# through four delay cells, which breaks hold from clk_core and at the
# memory's input, and the skew through the hierarchy.
late=(TIMING_PARTITION_NETLIST=$cases/head_late_clocks.v TIMING_PARTITION_SPEF=$cases/head_late_clocks.spef)
expect fail late_clocks check-timing-flat "FAIL: func fast clk_div2 hold" "${late[@]}"
expect fail late_clocks check-timing-handoff "FAIL: clk_core to clk_div2 hold at fast" "${late[@]}"
expect fail late_clocks check-timing-clock-tree "clk_div2: skew .* through the hierarchy" "${late[@]}"
expect fail late_clocks check-timing-clock-tree "clk_core to clk_div2: skew .* over 0.8 ns" "${late[@]}"
expect fail late_clocks check-timing-boundary-hold "u_head0 RM_IHPSG13_2P_256x32_c2_bm_bist: hold" "${late[@]}"
expect fail late_clocks check-timing-boundary-hold "u_head0 input: hold" "${late[@]}"

# Fail on tightened clock tree limits
expect fail good check-timing-clock-tree "insertion .* over 0.05 ns" \
  TIMING_CLOCK_LIMITS="--top-insertion 0.05 --partition-insertion 0.05 --domain-skew 0.6 --hierarchy-skew 0.8"
expect fail good check-timing-clock-tree "skew .* over 0.001 ns" \
  TIMING_CLOCK_LIMITS="--top-insertion 3.0 --partition-insertion 5.1 --domain-skew 0.001 --hierarchy-skew 0.001"

# Fail on a clock slew limit that no tree meets
expect fail slew_limit check-timing-clock-slew "slew .* over 0.001 ns" TIMING_SDC_func=$cases/case.slew_limit.sdc

# Fail on a netlist without the antenna diode
# The flow's final netlists leave the diodes out, so the reader finds no
# pin for the diode's node in the top's SPEF, drops its resistors and
# leaves u_head1's reset pins out of the net's parasitics.
mkdir -p $work
grep -v "sg13g2_antennanp" $cases/top.v > $work/top_without_diode.v
without_diode=(TIMING_TOP_NETLIST=$work/top_without_diode.v)
expect fail without_diode check-timing-flat "FAIL: func slow case_top: [1-9][0-9]* names of the SPEF are not in the netlist" "${without_diode[@]}"
expect fail without_diode check-timing-flat "FAIL: func slow case_head: [1-9][0-9]* pins are left out of partly described nets" "${without_diode[@]}"
log=$work/without_diode/func/slow/session.log
line="u_head1/u_reg2/RESET_B is left out of the parasitics of its driver u_reset_delay/X"
if grep -qF -- "$line" $log; then
  echo "timing self-test: the case without the diode names $line"
else
  echo "timing self-test: FAIL: the case without the diode does not name: $line"
  failures=$((failures + 1))
fi

# Fail without the top's parasitics
expect fail no_spef check-timing-flat "FAIL: func slow case_top has no parasitics" TIMING_TOP_SPEF=

# Fail on a report cut short
rm -rf $work/cut_short
cp -a $work/good $work/cut_short
sed -i '$d' $work/cut_short/func/slow/flat_slack.tsv
expect fail cut_short check-timing-flat "cannot run: .*flat_slack.tsv was cut short"

if [ $failures != 0 ]; then
  echo "timing self-test: FAIL ($failures)"
  exit 1
fi
echo "timing self-test: PASS"
