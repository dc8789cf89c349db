u_regs.error_flags[7]$_DFF_PP0_
u_regs.read_data[0]$_DFF_PP0_
u_regs.read_data[1]$_DFF_PP0_
