# The stage gate on unconstrained endpoints, on the placed design: with the
# flow's constraints it reads 0; with the output delay of chan_valid removed
# it must read 1, and with that of reg_ack removed as well, 2. Each count is
# written to gates.rpt in a folder of its own (none, one, two), which the
# make target then judges as the flow's CI does.

source [file join [file dirname [info script]] .. .. flow open.tcl]
set out $::env(PFB_OUT)
pfb_open $::env(PFB_IN)

proc gate_into {folder} {
    set ::stage_out [file join $::env(PFB_OUT) $folder]
    file mkdir $::stage_out
    set ::stage_gates {}
    pfb_check_unconstrained
    puts "unconstrained_gate: $folder [lindex $::stage_gates end]"
}

gate_into none
unset_output_delay -clock core_clk [get_ports chan_valid]
gate_into one
unset_output_delay -clock reg_clk [get_ports reg_ack]
gate_into two
