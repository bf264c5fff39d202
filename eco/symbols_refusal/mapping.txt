# name      kind   cell      connections
equal_12_13 xnor2  XNOR2x2   A=register:u_regs.grant_cfg_reg[12] B=register:u_regs.grant_cfg_reg[13]
equal_13_14 xnor2  XNOR2x2   A=register:u_regs.grant_cfg_reg[13] B=register:u_regs.grant_cfg_reg[14]
equal_14_15 xnor2  XNOR2x2   A=register:u_regs.grant_cfg_reg[14] B=register:u_regs.grant_cfg_reg[15]
equal_12_14 and2   AND2x2    A=cell:equal_12_13 B=cell:equal_13_14
refused     ao21   AO21x1    A1=cell:equal_12_14 A2=cell:equal_14_15 B=point
