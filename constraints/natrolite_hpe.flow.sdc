# =============================================================================
# natrolite_hpe.flow.sdc
# Implementation constraints with scan controls left free
# =============================================================================

set clk_period 925.9
source [file join [file dirname [info script]] natrolite_hpe.clocks.sdc]

# scan_en and scan_mode stay free here, so that placement, the clock tree and
# hold repair see the shift and functional paths together.

source [file join [file dirname [info script]] natrolite_hpe.interfaces.sdc]

# scan_en and scan_mode change only while the clocks are stopped or at the
# 10 ns shift period, so their setup is checked over ten core periods. Hold
# stays on the launch edge. The sign-off modes hold both pins constant.
set_multicycle_path -setup 10 -from [get_ports {scan_en scan_mode}]
set_multicycle_path -hold  9  -from [get_ports {scan_en scan_mode}]

# The same ten periods bound them into the APB domain, where the crossing
# bound would otherwise hold them to one core period.
set_max_delay -ignore_clock_latency [expr {10 * $core_period}] \
  -from [get_ports {scan_en scan_mode}] -to [get_clocks pclk]
