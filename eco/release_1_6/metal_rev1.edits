# Metal revision 1 on release 1.5's 1,000 MHz layout
#
# connect PIN SOURCE   moves an input pin onto the net that the output pin SOURCE drives
# redrive OLD NEW      hands the net of output pin OLD to output pin NEW, which drives nothing yet
#
# Names are the released layout's. The sticky bit is spare flip-flop flop0 of the register file's group,
# whose QN is the inverse of scratch_written: D = ~rst & (scratch_written | write_scratch).

# Revision 1: bit 0 moves to its high tie
redrive u_regs.u_metal_rev.g_bit[0].u_low/L  u_regs.u_metal_rev.g_bit[0].u_high/H

# SCRATCH_WRITTEN on bit 4: the read path takes scratch_written from the spare inverter
redrive u_regs.u_metal_rev.g_bit[4].u_low/L  spare_regs_g59_inv0/Y
connect spare_regs_g59_inv0/A                spare_regs_g59_flop0/QN

# scratch_written | write_scratch, from both inverted outputs
connect spare_regs_g59_nand20/A              spare_regs_g59_flop0/QN
connect spare_regs_g59_nand20/B              u_regs.write_scratch$_DFF_P_/QN

# Cleared by the core reset, taken at the register file's own reset net
connect spare_regs_g59_inv1/A                spare_regs_g59_nand20/Y
connect spare_regs_g59_nor20/A               spare_regs_g59_inv1/Y
connect spare_regs_g59_nor20/B               rebuffer2727/Y
connect spare_regs_g59_flop0/D               spare_regs_g59_nor20/Y
