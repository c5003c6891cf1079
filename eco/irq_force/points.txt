# Connection points of the IRQ_FORCE change in the base top's netlist
# Each line names a point and its function over registers (their RTL names), ports and pins. Every net that
# carries it exactly is a candidate; the ECO stage picks one by place and layer.

# IRQ_FORCE's register: load on a CTRL write or while the control side is reset
write_data_low  ~reg("u_axil.wdata_q[4]")
control_reset   ~reg("u_reset.ctl_core_reset_n_q")
ctrl_load       pin("u_regs.u_ctrl.u_gate.u_icg", "ENA")

# irq: raised by IRQ_FORCE outside core reset
irq_next_low    ~pin("u_deadline.irq_q", "D")
core_reset      ~(reg("u_reset.u_core_sync.stable_n") | port("test_mode"))

# Read-back: CTRL's address while the read data register loads
read_ctrl_low   ~equals("u_axil.raddr_q", 12, 0x004)
read_load       equals("u_axil.state_q", 3, 4)
bias            u_axil.raddr_q 12 0x004
bias            u_axil.state_q 3 4
