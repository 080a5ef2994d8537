# Constraint checks

# Check constraints
# An unconstrained endpoint, a port without a delay or an unclocked register stops the flow.
sta::redirect_string_begin
check_setup -verbose
set setup_report [sta::redirect_string_end]
puts $setup_report
if { [string match "*Warning*" $setup_report] } {
  utl::error FLW 931 "check_setup reports problems"
}
