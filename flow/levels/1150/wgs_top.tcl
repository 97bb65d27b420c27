# The 1.15 GHz speed grade's own settings of the top, read by every stage after the released ones.

# spares
# The bank's spare share of its logic cells, 3.2%, in the bank's group: 13 groups of 28 gates for 11,128 logic
# cells.
set spare_groups 13
set spare_group {INVx1 7 AND2x2 2 OR2x2 1 NAND2x1 1 NOR2x1 1 AO21x1 2 AO22x1 2 AO32x1 6 OA21x2 2 OA22x2 2
    AOI21x1 1 FAx1 1}
set spare_flop SDFHx1
set spare_suffix _ASAP7_75t_R
set spare_tie_fanout 16

# decaps in the gaps of the rows before detailed routing, in the implant of the cells beside them
set decap_cells {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_*}
set top_fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
