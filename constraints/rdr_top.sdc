# Top constraints

# Pick the mode
# The mode files set sdc_mode to func, shift or capture. Read alone, this
# file is the flow's: test_mode and scan_en stay free, so that placement and
# the clock tree see the functional and the shift paths together.
if {![info exists sdc_mode]} {
  set sdc_mode flow
}
set functional [expr {$sdc_mode in {func flow}}]
set testing [expr {$sdc_mode in {shift capture flow}}]

# Core clock and divided clocks
if {$functional} {
  create_clock -name clk_core -period 8.474 [get_ports clk_core]

  # Define the divided clocks at their root muxes, behind the divider flops.
  # A generated clock on the divider flop's own output stops the tree builder,
  # and the mux is the single root of each divided tree in every mode.
  create_generated_clock -name clk_div2 -source [get_ports clk_core] -divide_by 2 [get_pins u_clk_div/u_div2_mux/u_cell/X]
  create_generated_clock -name clk_div4 -source [get_ports clk_core] -divide_by 4 [get_pins u_clk_div/u_div4_mux/u_cell/X]

  set_clock_uncertainty -setup 0.255 [get_clocks clk_core]
  set_clock_uncertainty -setup 0.509 [get_clocks clk_div2]
  set_clock_uncertainty -setup 1.017 [get_clocks clk_div4]
  set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_div2 clk_div4}]
}

# Read channel clocks
if {$functional} {
  foreach channel {0 1 2 3} {
    create_clock -name clk_rd$channel -period 12.5 [get_ports clk_rd$channel]
    set_clock_uncertainty -setup 0.375 [get_clocks clk_rd$channel]
    set_clock_uncertainty -hold 0.05 [get_clocks clk_rd$channel]
  }
}

# AHB clock
if {$functional} {
  create_clock -name hclk -period 20.0 [get_ports hclk]
  set_clock_uncertainty -setup 0.6 [get_clocks hclk]
  set_clock_uncertainty -hold 0.05 [get_clocks hclk]
}

# Tester clock
if {$testing} {
  create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
  set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
  set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]
}

# Let scan_clk through the divider muxes once the tree is built
# In the flow's session the divided clocks are defined at their muxes, which
# stops scan_clk there, so the shift paths into the divided trees went
# untimed and unrepaired: scan_in[9] missed hold by 0.45 ns at sign-off in
# run top-c3-route. Two clocks on one mux pin stop the tree builder
# (CTS-0114), so the second clock on each mux comes after the tree.
set scan_clocks [get_clocks -quiet scan_clk]
if {$sdc_mode eq "flow" && [info exists ::clock_tree_built] && $::clock_tree_built} {
  create_generated_clock -name scan_div2 -add -master_clock scan_clk -source [get_ports scan_clk] -divide_by 1 [get_pins u_clk_div/u_div2_mux/u_cell/X]
  create_generated_clock -name scan_div4 -add -master_clock scan_clk -source [get_ports scan_clk] -divide_by 1 [get_pins u_clk_div/u_div4_mux/u_cell/X]
  set_clock_uncertainty -setup 1.2 [get_clocks {scan_div2 scan_div4}]
  set_clock_uncertainty -hold 0.05 [get_clocks {scan_div2 scan_div4}]
  set scan_clocks [get_clocks {scan_clk scan_div2 scan_div4}]
}

# The clock muxes pass either the functional clocks or scan_clk, never both,
# so the flow's session, which leaves test_mode free, times no path between them.
if {$sdc_mode eq "flow"} {
  set_clock_groups -name rdr_modes -physically_exclusive -group $scan_clocks -group [get_clocks {clk_core clk_div2 clk_div4 clk_rd* hclk}]
}

# Leave the lockup latches to the scan clocks in the flow's session
# The flow's session leaves scan_en free, so the functional clocks also time
# each lockup latch into the first register of the chain's next tree. Such a
# path only carries data in shift, where scan_en is 1 and the scan clocks
# time it; in func the mode file sets scan_en to 0 and the scan input it
# reaches is not selected. Timed by the functional clocks, the latch passed
# on up to 8.1 ns of borrowed time, and the setup repairs after the clock
# tree and after global routing of run top-c10-route stopped on one such
# path (scan_lockup_9_0 into the scan input of u_intake0/fifo_word[189],
# -2.411 and -1.573 ns) for all their iterations. The latches exist from
# the chain stitching on.
if {$sdc_mode eq "flow"} {
  set lockup_outputs [get_pins -quiet scan_lockup_*/Q]
  if {[llength $lockup_outputs]} {
    set_false_path -setup -from [get_clocks {clk_core clk_div2 clk_div4 hclk}] -through $lockup_outputs
  }
}

# Set the mode pins
# Each mode fixes test_mode and scan_en as the specification's test mode table gives them.
# The clock that a mode's muxes do not select is held low by the tester, so
# it starts no path: scan_clk in func, the functional clocks in the test
# modes (the divider flops on the clk_core pin are then idle).
switch $sdc_mode {
  func {
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports scan_clk]
  }
  shift {
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 0 [get_ports {clk_core clk_rd0 clk_rd1 clk_rd2 clk_rd3 hclk}]
  }
  capture {
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports {clk_core clk_rd0 clk_rd1 clk_rd2 clk_rd3 hclk}]
  }
}

# Derate for on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Time the partitions' outputs earlier for the flow's hold repair
# Flat timing of run top-c3-route found the partitions' outputs into the
# intake lanes up to 0.121 ns short of hold at the fast corner, where the
# timing by the partition's views met it; those views were written with
# every corner loaded, and the fast view carried slow delays. The views
# are now written one corner a session. On top-c10-eco2 at the fast
# corner the fast view times partition 2's pin to frag_data[21] at 0.866
# ns and the flat netlist with the partition's parasitics at 0.838 ns,
# and the worst hold slack into each intake lane's word registers differs
# by at most 0.041 ns between the two (0.193 against 0.152 ns in lane 2).
# The flow takes the views' early delays 0.85 in place of 0.95, about
# 0.09 ns shorter at these outputs; at 0.80 the hold repair put delay
# cells of 0.3 ns on paths that the flat timing then met by 0.55 ns, among
# the partition's pins, and at 0.90 the flat timing of top-c12-eco missed
# hold by 0.042 ns at partition 2's st_wait_frame[7] at the fast corner.
if {$sdc_mode eq "flow"} {
  set_timing_derate -early -cell_delay 0.85 [get_cells -filter "ref_name == rdr_head" *]
}

# Drive and load the ports
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Count port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# Read channels
if {$functional} {
  foreach channel {0 1 2 3} {
    set outside [at_mean_arrival clk_rd$channel]
    set channel_inputs [get_ports "rd${channel}_data* rd${channel}_valid rd${channel}_qual*"]
    set_input_delay {*}$outside -max 5.6 $channel_inputs
    set_input_delay {*}$outside -min 0.0 $channel_inputs
  }
}

# Write path pass-through and frame port
if {$functional} {
  set outside [at_mean_arrival clk_core]
  set_input_delay {*}$outside -max 4.2 [get_ports wp_in*]
  set_input_delay {*}$outside -min 0.0 [get_ports wp_in*]
  set_output_delay {*}$outside -max 4.2 [get_ports wp_out*]
  set_output_delay {*}$outside -min 0.0 [get_ports wp_out*]

  set frame_outputs [get_ports {fr_data* fr_valid fr_sof fr_eof fr_frame* fr_erasures* fr_uncorr}]
  set_input_delay {*}$outside -max 4.2 [get_ports fr_ready]
  set_input_delay {*}$outside -min 0.0 [get_ports fr_ready]
  set_output_delay {*}$outside -max 3.4 $frame_outputs
  set_output_delay {*}$outside -min 0.0 $frame_outputs
}

# AHB-Lite slave
if {$functional} {
  set outside [at_mean_arrival hclk]
  set ahb_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready}]
  set ahb_outputs [get_ports {hrdata* hreadyout hresp irq}]
  set_input_delay {*}$outside -max 10.0 $ahb_inputs
  set_input_delay {*}$outside -min 0.0 $ahb_inputs
  set_output_delay {*}$outside -max 10.0 $ahb_outputs
  set_output_delay {*}$outside -min 0.0 $ahb_outputs

  # Time the release of hresetn as an AHB input
  # The AHB system releases hresetn synchronously to hclk (AMBA AHB
  # protocol, Reset), and the bridge's registers take it with no reset
  # synchroniser, so recovery and removal are checked against hclk.
  set_input_delay {*}$outside -max 10.0 [get_ports hresetn]
  set_input_delay {*}$outside -min 0.0 [get_ports hresetn]
}

# Test ports, and every port in the test modes, at 40% of scan_clk
# The flow's session adds the tester's budget to the functional one on
# every output, and gives it alone to the inputs that have no functional
# budget there, so that its hold repair also meets the test modes' port
# paths: in run top-c3-route the AHB outputs, irq and scan_out[11] missed
# hold in shift and capture by up to 0.13 ns at the fast corner, and
# rst_core_n missed removal at the divider reset synchroniser, where the
# flow had timed only the scan ports. A second reference-pin budget on an
# input stopped the timer in global routing (a crash in
# enqueueRefPinInputDelays), so the functional inputs keep one.
if {$sdc_mode eq "flow"} {
  set tester_inputs [get_ports {rst_core_n rst_rd* test_mode scan_en scan_in*}]
} else {
  set tester_inputs [get_ports {rst_core_n hresetn rst_rd* rd0_* rd1_* rd2_* rd3_* hsel haddr* htrans* hwrite hsize* hwdata* hready wp_in* fr_ready test_mode scan_en scan_in*}]
}
# The flow's session times both corners against one reference for the
# tester's budget, and read the outputs' hold in shift and capture as met
# where sign-off, a corner a session, found hrdata[4] 0.126 ns short at the
# fast corner (run top-c4-route). There the outputs' hold budget is 0.25 ns
# tighter, so that its hold repair covers the difference.
if {$testing} {
  set tester_outputs [all_outputs]
  set outside [at_mean_arrival scan_clk]
  set output_hold_budget 0.0
  if {$sdc_mode eq "flow"} {
    set output_hold_budget -0.25
  }
  set_input_delay {*}$outside -max 16.0 $tester_inputs
  set_input_delay {*}$outside -min 0.0 $tester_inputs
  set_output_delay {*}$outside -max 16.0 -add_delay $tester_outputs
  set_output_delay {*}$outside -min $output_hold_budget -add_delay $tester_outputs
}

# Asynchronous crossings
if {$functional} {
  # Bound the register handshake between hclk and clk_core to one core period.
  # Request, address and write data are held until the acknowledge returns
  # through two synchroniser stages, so they only need to settle within a period.
  set_max_delay 8.474 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_core]
  set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]

  # Bound the acknowledge, read data, error flag and interrupt back into hclk the same way.
  set_max_delay 8.474 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk]
  set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]

  # Bound the core family reset into each partition's read domain, where
  # the partition synchronises it on clk_rd, to one clk_rd period.
  foreach channel {0 1 2 3} {
    set_max_delay 12.5 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_rd$channel]
    set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_rd$channel]
  }

  # Bound the resets, which assert asynchronously and are released through
  # reset synchronisers, to one period of the fastest clock that they reach.
  # Each read channel reset, which the partition releases through its own
  # reset synchroniser on clk_rd, is bounded to one clk_rd period. The
  # flow's session times the resets on scan_clk instead, as the tester
  # drives them in the test modes: there the bound from the port would
  # count the tester's budget too and fail every register's reset pin.
  if {$sdc_mode ne "flow"} {
    set_max_delay 8.474 -ignore_clock_latency -from [get_ports rst_core_n]
    set_false_path -hold -from [get_ports rst_core_n]
    set_max_delay 12.5 -ignore_clock_latency -from [get_ports {rst_rd0_n rst_rd1_n rst_rd2_n rst_rd3_n}]
    set_false_path -hold -from [get_ports {rst_rd0_n rst_rd1_n rst_rd2_n rst_rd3_n}]
  }
}

# Scan ports in func
# They belong to no clock here. scan_in reaches only scan data pins, on
# registers of every clock (clk_rd first in each partition's chain 0), and
# scan_out shows the last register of each chain (an hclk register for
# chain 11). A clk_core budget would time them against clocks that they
# never meet.
if {$sdc_mode eq "func"} {
  # Bound scan_in to one core period and cut its hold. scan_en is held low,
  # so every scan register takes its functional input and scan_in changes
  # no state. The rtl check proves that with scan_en held at 0 against the
  # RTL, where scan_in is unread.
  set_max_delay 8.474 -ignore_clock_latency -from [get_ports scan_in*]
  set_false_path -hold -from [get_ports scan_in*]

  # Bound scan_out the same way and cut its hold. Nothing samples it
  # outside the shift mode, where it is timed on scan_clk.
  set_max_delay 8.474 -ignore_clock_latency -to [get_ports scan_out*]
  set_false_path -hold -to [get_ports scan_out*]
}
