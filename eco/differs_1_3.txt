# Points of the netlist that release 1.3 changes, as the logic difference
# of make eco-layout lists them
clock gate u_regs.u_frame_errors_gate.u_cell
clock gate u_regs.u_saturations_gate.u_cell
register u_regs.frame_errors[0]
register u_regs.frame_errors[10]
register u_regs.frame_errors[11]
register u_regs.frame_errors[12]
register u_regs.frame_errors[13]
register u_regs.frame_errors[14]
register u_regs.frame_errors[15]
register u_regs.frame_errors[1]
register u_regs.frame_errors[2]
register u_regs.frame_errors[3]
register u_regs.frame_errors[4]
register u_regs.frame_errors[5]
register u_regs.frame_errors[6]
register u_regs.frame_errors[7]
register u_regs.frame_errors[8]
register u_regs.frame_errors[9]
register u_regs.read_clears
register u_regs.read_data[0]
register u_regs.read_data[1]
register u_regs.read_data[4]
register u_regs.saturations[0]
register u_regs.saturations[10]
register u_regs.saturations[11]
register u_regs.saturations[12]
register u_regs.saturations[13]
register u_regs.saturations[14]
register u_regs.saturations[15]
register u_regs.saturations[1]
register u_regs.saturations[2]
register u_regs.saturations[3]
register u_regs.saturations[4]
register u_regs.saturations[5]
register u_regs.saturations[6]
register u_regs.saturations[7]
register u_regs.saturations[8]
register u_regs.saturations[9]
