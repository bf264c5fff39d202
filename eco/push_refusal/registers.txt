u_regs.b_resp[1]
u_regs.push_toggle_reg
u_regs.flags[4]
u_regs.r_data[4]
