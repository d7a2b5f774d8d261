# Logic patch of revision A1 on A0's final database
#
# Each line joins one pin to a net. A net written @INSTANCE/PIN is the net
# on that pin in A0, looked up before any change. Nets named a1_* are new.
# Every pin of a used spare that no line names stays where it is: unused
# inputs on their tie, which also keeps the gate's function as written.

# Byte lane 0: haddr[1:0] == 0, each bit through a buffer near the left edge
spare_72_bufx2_108    A    haddr[0]
spare_72_bufx2_108    Y    a1_haddr_0
spare_72_bufx2_109    A    haddr[1]
spare_72_bufx2_109    Y    a1_haddr_1
spare_72_nor2x1_006   A    a1_haddr_0
spare_72_nor2x1_006   B    a1_haddr_1
spare_72_nor2x1_006   Y    a1_lane_0

# CTRL write strobe: A0's next state of ctrl_write AND lane 0
spare_72_and2x2_007   A    @regs.ctrl_write_reg/D
spare_72_and2x2_007   B    a1_lane_0
spare_72_and2x2_007   Y    a1_ctrl_write_next
regs.ctrl_write_reg   D    a1_ctrl_write_next

# ID bit 0: the B input of its OA211 is cleared while ID is loaded. The
# OR3 that drives A2 is low exactly then (hreadyout high and haddr[11:2]
# zero); B1 and B2 stay on the tie, so the AO22 is an AND.
spare_72_ao22x1_003   A1   @_085831_/B
spare_72_ao22x1_003   A2   @_085696_/Y
spare_72_ao22x1_003   Y    a1_id_bit_0
_085831_              B    a1_id_bit_0

# ID bit 1: the B input of its OA211 is set while ID is loaded. The NAND2
# is high then and while hrdata holds, where the OA211 already gives the
# held bit whatever B is, so only the ID load changes the next state.
spare_72_or2x2_008    A    @_085822_/B
spare_72_or2x2_008    B    @_085697_/Y
spare_72_or2x2_008    Y    a1_id_bit_1
_085822_              B    a1_id_bit_1
