# Release 1.3 on spare cells
#
# Signals of release 1.2 are named by their register, by a pin, or by the
# function over registers of the net that carries them (a Python
# expression; a register vector is an integer, a bit is 0 or 1). New gates
# take spare cells of the named kind; 'low' leaves an input on its tie.

# Registers of the access decode
register  address     u_regs.access_address[7:0]
register  valid       u_regs.access_valid
register  write       u_regs.access_write

# Nets of the access decode
net  write_n          not (valid and write)
net  high_n           (address >> 4) != 0
net  low_six_n        (address & 15) != 6
net  zero_n           address != 0
net  clear_frames_n   not (valid and write and address == 4)
net  clear_clips_n    not (valid and write and address == 5)

# Pins whose nets the patch reads
pin  read_load        u_regs.u_read_data_gate.u_cell/GATE
pin  write_data       u_regs.access_wdata[0]$_DFF_P_/Q
pin  data_bit0        u_regs.read_data[0]$_DFF_P_/D
pin  data_bit1        u_regs.read_data[1]$_DFF_P_/D
pin  data_bit4        u_regs.read_data[4]$_DFF_P_/D

# CONTROL at 0x06: read_clears, held by its mux between writes
gate  address_six     nor2     A=high_n B=low_six_n
gate  register_write  inv      A=write_n
gate  write_control_n nand2    A=address_six B=register_write
gate  control_next    mux2     A0=write_data A1=u_regs.read_clears S=write_control_n
flop  u_regs.read_clears sdfrbpq D=control_next

# Counter clears: a write, or a read while read_clears is 1
gate  clear_any_n     a21oi    A1=read_load A2=u_regs.read_clears B1=register_write
rewire  clear_frames_n.write_n  clear_any_n
rewire  clear_clips_n.write_n   clear_any_n

# Read data: CONTROL on bit 0, and identity bits 1 and 4 of release 1.3
gate  control_read_n  nand2    A=address_six B=u_regs.read_clears
gate  bit0_n          inv      A=data_bit0
gate  bit0            nand2    A=bit0_n B=control_read_n
rewire  u_regs.read_data[0]$_DFF_P_/D  bit0
gate  bit1_n          inv      A=data_bit1
gate  bit1            nand2    A=bit1_n B=zero_n
rewire  u_regs.read_data[1]$_DFF_P_/D  bit1
gate  bit4_n          inv      A=data_bit4
gate  bit4            o21ai    A1=bit4_n A2=low B1=zero_n
rewire  u_regs.read_data[4]$_DFF_P_/D  bit4
