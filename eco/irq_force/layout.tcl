# IRQ_FORCE in spare cells

# The register
# A spare clk_ctl flop on the ungated tree, with a hold loop in place of the control register's clock gate,
# because the gate's output is a clock net routed above M4. It loads the written bit while the gate would
# open (a CTRL write, or the control side's copy of the core reset, during which the written bit is masked),
# and holds otherwise. The flop keeps only QN, so the loop runs in the low polarity.
set gate [$block findInst u_regs.u_ctrl.u_gate.u_icg]
lassign [eco_centre $gate] x y
set flop [eco_spare flop_clk_ctl $x $y]
lassign [eco_centre $flop] x y
set mask [eco_spare nor $x $y]
set invert_data [eco_spare inv $x $y]
set invert_load [eco_spare inv $x $y]
set mux [eco_spare aoi $x $y]
set force_low [[$flop findITerm QN] getNet]
if {$force_low eq "NULL"} {
  error "flow: [$flop getName] drives no scan link"
}
eco_changed $force_low
set load [eco_point_net ctrl_load $x $y]
set written [eco_net eco_irq_force_written]
set written_low [eco_net eco_irq_force_written_low]
set hold [eco_net eco_irq_force_hold]
set next [eco_net eco_irq_force_next]
eco_connect $mask A [eco_point_net write_data_low $x $y]
eco_connect $mask B [eco_point_net control_reset $x $y]
eco_connect $mask Y $written
eco_connect $invert_data A $written
eco_connect $invert_data Y $written_low
eco_connect $invert_load A $load
eco_connect $invert_load Y $hold
eco_connect $mux A1 $load
eco_connect $mux A2 $written_low
eco_connect $mux B1 $hold
eco_connect $mux B2 $force_low
eco_connect $mux Y $next
eco_connect $flop D $next
lappend eco_new_ends [list $flop D]
lappend eco_new_registers $flop

# The interrupt
# irq_q takes IRQ_FORCE outside core reset: its old next state's low polarity and the reset meet IRQ_FORCE's
# low polarity in an OAI22.
set irq [eco_register u_deadline.irq_q]
lassign [eco_centre $irq] x y
set raise [eco_spare oai $x $y]
set irq_low [eco_point_net irq_next_low $x $y]
set irq_next [eco_net eco_irq_next]
eco_connect $raise A1 $irq_low
eco_connect $raise A2 $irq_low
eco_connect $raise B1 $force_low
eco_connect $raise B2 [eco_point_net core_reset $x $y]
eco_connect $raise Y $irq_next
eco_connect $irq D $irq_next
lappend eco_new_ends [list $irq D]

# The read-back
# Bit 4 of the read data register also loads IRQ_FORCE when CTRL is read.
set read [eco_register {u_axil.rdata_q[4]}]
lassign [eco_centre $read] x y
set select [eco_spare nor $x $y]
set merge [eco_spare aoi $x $y]
set restore [eco_spare inv $x $y]
set read_old [[$read findITerm D] getNet]
set read_force [eco_net eco_read_force]
set read_merged [eco_net eco_read_merged]
set read_next [eco_net eco_read_next]
eco_connect $select A [eco_point_net read_ctrl_low $x $y]
eco_connect $select B $force_low
eco_connect $select Y $read_force
eco_connect $merge A1 [eco_point_net read_load $x $y]
eco_connect $merge A2 $read_force
eco_connect $merge B1 $read_old
eco_connect $merge B2 $read_old
eco_connect $merge Y $read_merged
eco_connect $restore A $read_merged
eco_connect $restore Y $read_next
eco_connect $read D $read_next
lappend eco_new_ends [list $read D]
