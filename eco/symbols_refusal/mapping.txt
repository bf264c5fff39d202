# SYMBOLS is 0 or 15 exactly when its four bits are equal. The three compares read the registers'
# QN outputs, which gives the same result, and the AO21 joins the term to the insertion net in one
# gate, because that net lies on the path to FLAGS.PUSH_REFUSED with the least setup slack.
# name      kind   cell      connections
equal_12_13 xnor2  XNOR2x2   A=register:u_regs.grant_cfg_reg[12] B=register:u_regs.grant_cfg_reg[13]
equal_13_14 xnor2  XNOR2x2   A=register:u_regs.grant_cfg_reg[13] B=register:u_regs.grant_cfg_reg[14]
equal_14_15 xnor2  XNOR2x2   A=register:u_regs.grant_cfg_reg[14] B=register:u_regs.grant_cfg_reg[15]
equal_12_14 and2   AND2x2    A=cell:equal_12_13 B=cell:equal_13_14
refused     ao21   AO21x1    A1=cell:equal_12_14 A2=cell:equal_14_15 B=point
