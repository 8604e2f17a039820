# Change list of revision 0x02 on the base's routed top, written by
# eco/map_stray_response.py from eco.def; do not edit.
# spare or move | function | PIN=NET for a spare, INSTANCE/PIN=NET for a move
# NET: a net of the base, +NAME a net of the change, @INSTANCE/PIN the base's net on that pin
spare_g19_buf_2_0 | response_id[0] to eight first-level selections (85 um from its anchor) | A=u_gather.response_id\[0\] X=+eco_response_id0_0
spare_g20_buf_2_0 | response_id[0] to eight first-level selections (110 um from its anchor) | A=u_gather.response_id\[0\] X=+eco_response_id0_1
spare_g45_buf_2_0 | response_id[0] to both comparisons (133 um from its anchor) | A=u_gather.response_id\[0\] X=+eco_response_id0_compare
spare_g46_buf_2_0 | response_id[1] to eight first-level selections (134 um from its anchor) | A=u_gather.response_id\[1\] X=+eco_response_id1_0
spare_g18_buf_2_0 | response_id[1] to eight first-level selections (190 um from its anchor) | A=u_gather.response_id\[1\] X=+eco_response_id1_1
spare_g44_buf_2_0 | response_id[1] to both comparisons (232 um from its anchor) | A=u_gather.response_id\[1\] X=+eco_response_id1_compare
spare_g21_buf_2_0 | response_id[2] to the selections and comparisons (257 um from its anchor) | A=u_gather.response_id\[2\] X=+eco_response_id2
spare_g47_buf_2_0 | response_id[3] to the selections and comparisons (284 um from its anchor) | A=u_gather.response_id\[3\] X=+eco_response_id3
spare_g17_buf_2_0 | response_id[4] to the selections and comparisons (347 um from its anchor) | A=u_gather.response_id\[4\] X=+eco_response_id4
spare_g43_buf_2_0 | response_id[5] to the selections and comparisons (367 um from its anchor) | A=u_gather.response_id\[5\] X=+eco_response_id5
spare_g45_mux4_1_2 | busy of IDs 0 to 3 (89 um from its anchor) | A0=u_gather.u_id_table.id_busy\[0\] A1=u_gather.u_id_table.id_busy\[1\] A2=u_gather.u_id_table.id_busy\[2\] A3=u_gather.u_id_table.id_busy\[3\] S0=+eco_response_id0_0 S1=+eco_response_id1_0 X=+eco_busy_l1_0
spare_g45_mux4_1_1 | busy of IDs 4 to 7 (91 um from its anchor) | A0=u_gather.u_id_table.id_busy\[4\] A1=u_gather.u_id_table.id_busy\[5\] A2=u_gather.u_id_table.id_busy\[6\] A3=u_gather.u_id_table.id_busy\[7\] S0=+eco_response_id0_0 S1=+eco_response_id1_0 X=+eco_busy_l1_1
spare_g46_mux4_1_0 | busy of IDs 8 to 11 (83 um from its anchor) | A0=u_gather.u_id_table.id_busy\[8\] A1=u_gather.u_id_table.id_busy\[9\] A2=u_gather.u_id_table.id_busy\[10\] A3=u_gather.u_id_table.id_busy\[11\] S0=+eco_response_id0_0 S1=+eco_response_id1_0 X=+eco_busy_l1_2
spare_g20_mux4_1_0 | busy of IDs 12 to 15 (85 um from its anchor) | A0=u_gather.u_id_table.id_busy\[12\] A1=u_gather.u_id_table.id_busy\[13\] A2=u_gather.u_id_table.id_busy\[14\] A3=u_gather.u_id_table.id_busy\[15\] S0=+eco_response_id0_0 S1=+eco_response_id1_0 X=+eco_busy_l1_3
spare_g19_mux4_1_2 | busy of IDs 16 to 19 (89 um from its anchor) | A0=u_gather.u_id_table.id_busy\[16\] A1=u_gather.u_id_table.id_busy\[17\] A2=u_gather.u_id_table.id_busy\[18\] A3=u_gather.u_id_table.id_busy\[19\] S0=+eco_response_id0_0 S1=+eco_response_id1_0 X=+eco_busy_l1_4
spare_g19_mux4_1_1 | busy of IDs 20 to 23 (85 um from its anchor) | A0=u_gather.u_id_table.id_busy\[20\] A1=u_gather.u_id_table.id_busy\[21\] A2=u_gather.u_id_table.id_busy\[22\] A3=u_gather.u_id_table.id_busy\[23\] S0=+eco_response_id0_0 S1=+eco_response_id1_0 X=+eco_busy_l1_5
spare_g20_mux4_1_1 | busy of IDs 24 to 27 (106 um from its anchor) | A0=u_gather.u_id_table.id_busy\[24\] A1=u_gather.u_id_table.id_busy\[25\] A2=u_gather.u_id_table.id_busy\[26\] A3=u_gather.u_id_table.id_busy\[27\] S0=+eco_response_id0_0 S1=+eco_response_id1_0 X=+eco_busy_l1_6
spare_g20_mux4_1_2 | busy of IDs 28 to 31 (100 um from its anchor) | A0=u_gather.u_id_table.id_busy\[28\] A1=u_gather.u_id_table.id_busy\[29\] A2=u_gather.u_id_table.id_busy\[30\] A3=u_gather.u_id_table.id_busy\[31\] S0=+eco_response_id0_0 S1=+eco_response_id1_0 X=+eco_busy_l1_7
spare_g19_mux4_1_0 | busy of IDs 32 to 35 (55 um from its anchor) | A0=u_gather.u_id_table.id_busy\[32\] A1=u_gather.u_id_table.id_busy\[33\] A2=u_gather.u_id_table.id_busy\[34\] A3=u_gather.u_id_table.id_busy\[35\] S0=+eco_response_id0_1 S1=+eco_response_id1_1 X=+eco_busy_l1_8
spare_g45_mux4_1_0 | busy of IDs 36 to 39 (148 um from its anchor) | A0=u_gather.u_id_table.id_busy\[36\] A1=u_gather.u_id_table.id_busy\[37\] A2=u_gather.u_id_table.id_busy\[38\] A3=u_gather.u_id_table.id_busy\[39\] S0=+eco_response_id0_1 S1=+eco_response_id1_1 X=+eco_busy_l1_9
spare_g18_mux4_1_2 | busy of IDs 40 to 43 (176 um from its anchor) | A0=u_gather.u_id_table.id_busy\[40\] A1=u_gather.u_id_table.id_busy\[41\] A2=u_gather.u_id_table.id_busy\[42\] A3=u_gather.u_id_table.id_busy\[43\] S0=+eco_response_id0_1 S1=+eco_response_id1_1 X=+eco_busy_l1_10
spare_g46_mux4_1_1 | busy of IDs 44 to 47 (177 um from its anchor) | A0=u_gather.u_id_table.id_busy\[44\] A1=u_gather.u_id_table.id_busy\[45\] A2=u_gather.u_id_table.id_busy\[46\] A3=u_gather.u_id_table.id_busy\[47\] S0=+eco_response_id0_1 S1=+eco_response_id1_1 X=+eco_busy_l1_11
spare_g18_mux4_1_1 | busy of IDs 48 to 51 (188 um from its anchor) | A0=u_gather.u_id_table.id_busy\[48\] A1=u_gather.u_id_table.id_busy\[49\] A2=u_gather.u_id_table.id_busy\[50\] A3=u_gather.u_id_table.id_busy\[51\] S0=+eco_response_id0_1 S1=+eco_response_id1_1 X=+eco_busy_l1_12
spare_g18_mux4_1_0 | busy of IDs 52 to 55 (196 um from its anchor) | A0=u_gather.u_id_table.id_busy\[52\] A1=u_gather.u_id_table.id_busy\[53\] A2=u_gather.u_id_table.id_busy\[54\] A3=u_gather.u_id_table.id_busy\[55\] S0=+eco_response_id0_1 S1=+eco_response_id1_1 X=+eco_busy_l1_13
spare_g46_mux4_1_2 | busy of IDs 56 to 59 (208 um from its anchor) | A0=u_gather.u_id_table.id_busy\[56\] A1=u_gather.u_id_table.id_busy\[57\] A2=u_gather.u_id_table.id_busy\[58\] A3=u_gather.u_id_table.id_busy\[59\] S0=+eco_response_id0_1 S1=+eco_response_id1_1 X=+eco_busy_l1_14
spare_g21_mux4_1_0 | busy of IDs 60 to 63 (232 um from its anchor) | A0=u_gather.u_id_table.id_busy\[60\] A1=u_gather.u_id_table.id_busy\[61\] A2=u_gather.u_id_table.id_busy\[62\] A3=u_gather.u_id_table.id_busy\[63\] S0=+eco_response_id0_1 S1=+eco_response_id1_1 X=+eco_busy_l1_15
spare_g47_mux4_1_0 | busy of IDs 0 to 15 (143 um from its anchor) | A0=+eco_busy_l1_0 A1=+eco_busy_l1_1 A2=+eco_busy_l1_2 A3=+eco_busy_l1_3 S0=+eco_response_id2 S1=+eco_response_id3 X=+eco_busy_l2_0
spare_g21_mux4_1_1 | busy of IDs 16 to 31 (143 um from its anchor) | A0=+eco_busy_l1_4 A1=+eco_busy_l1_5 A2=+eco_busy_l1_6 A3=+eco_busy_l1_7 S0=+eco_response_id2 S1=+eco_response_id3 X=+eco_busy_l2_1
spare_g47_mux4_1_1 | busy of IDs 32 to 47 (212 um from its anchor) | A0=+eco_busy_l1_8 A1=+eco_busy_l1_9 A2=+eco_busy_l1_10 A3=+eco_busy_l1_11 S0=+eco_response_id2 S1=+eco_response_id3 X=+eco_busy_l2_2
spare_g21_mux4_1_2 | busy of IDs 48 to 63 (194 um from its anchor) | A0=+eco_busy_l1_12 A1=+eco_busy_l1_13 A2=+eco_busy_l1_14 A3=+eco_busy_l1_15 S0=+eco_response_id2 S1=+eco_response_id3 X=+eco_busy_l2_3
spare_g47_mux4_1_2 | busy bit of response_id (223 um from its anchor) | A0=+eco_busy_l2_0 A1=+eco_busy_l2_1 A2=+eco_busy_l2_2 A3=+eco_busy_l2_3 S0=+eco_response_id4 S1=+eco_response_id5 X=+eco_lookup_busy
spare_g45_xor2_1_1 | response_id[0] differs from land_id[0] (37 um from its anchor) | A=+eco_response_id0_compare B=u_gather.land_id\[0\] X=+eco_land_differs0
spare_g44_xor2_1_0 | response_id[1] differs from land_id[1] (57 um from its anchor) | A=+eco_response_id1_compare B=u_gather.land_id\[1\] X=+eco_land_differs1
spare_g20_xor2_1_1 | response_id[2] differs from land_id[2] (61 um from its anchor) | A=+eco_response_id2 B=u_gather.land_id\[2\] X=+eco_land_differs2
spare_g46_xor2_1_0 | response_id[3] differs from land_id[3] (32 um from its anchor) | A=+eco_response_id3 B=u_gather.land_id\[3\] X=+eco_land_differs3
spare_g18_xor2_1_1 | response_id[4] differs from land_id[4] (49 um from its anchor) | A=+eco_response_id4 B=u_gather.land_id\[4\] X=+eco_land_differs4
spare_g44_xor2_1_1 | response_id[5] differs from land_id[5] (41 um from its anchor) | A=+eco_response_id5 B=u_gather.land_id\[5\] X=+eco_land_differs5
spare_g45_nor2_1_0 | bits 0 and 1 equal to land_id (71 um from its anchor) | A=+eco_land_differs0 B=+eco_land_differs1 Y=+eco_land_equal0
spare_g20_nor2_1_1 | bits 2 and 3 equal to land_id (78 um from its anchor) | A=+eco_land_differs2 B=+eco_land_differs3 Y=+eco_land_equal1
spare_g18_nor2_1_0 | bits 4 and 5 equal to land_id (82 um from its anchor) | A=+eco_land_differs4 B=+eco_land_differs5 Y=+eco_land_equal2
spare_g20_and2_1_0 | bits 0 to 3 equal to land_id (100 um from its anchor) | A=+eco_land_equal0 B=+eco_land_equal1 X=+eco_land_equal_low
spare_g19_and2_1_0 | bits 4 and 5 equal, land_valid (81 um from its anchor) | A=+eco_land_equal2 B=u_gather.land_valid X=+eco_land_equal_high
spare_g19_nand2_1_0 | the response's ID is not the land beat's (65 um from its anchor) | A=+eco_land_equal_low B=+eco_land_equal_high Y=+eco_land_match_n
spare_g45_xor2_1_0 | response_id[0] differs from free_id[0] (31 um from its anchor) | A=+eco_response_id0_compare B=u_gather.free_id\[0\] X=+eco_free_differs0
spare_g19_xor2_1_1 | response_id[1] differs from free_id[1] (130 um from its anchor) | A=+eco_response_id1_compare B=u_gather.free_id\[1\] X=+eco_free_differs1
spare_g20_xor2_1_0 | response_id[2] differs from free_id[2] (54 um from its anchor) | A=+eco_response_id2 B=u_gather.free_id\[2\] X=+eco_free_differs2
spare_g46_xor2_1_1 | response_id[3] differs from free_id[3] (52 um from its anchor) | A=+eco_response_id3 B=u_gather.free_id\[3\] X=+eco_free_differs3
spare_g18_xor2_1_0 | response_id[4] differs from free_id[4] (47 um from its anchor) | A=+eco_response_id4 B=u_gather.free_id\[4\] X=+eco_free_differs4
spare_g43_xor2_1_0 | response_id[5] differs from free_id[5] (139 um from its anchor) | A=+eco_response_id5 B=u_gather.free_id\[5\] X=+eco_free_differs5
spare_g19_nor2_1_1 | bits 0 and 1 equal to free_id (78 um from its anchor) | A=+eco_free_differs0 B=+eco_free_differs1 Y=+eco_free_equal0
spare_g20_nor2_1_0 | bits 2 and 3 equal to free_id (78 um from its anchor) | A=+eco_free_differs2 B=+eco_free_differs3 Y=+eco_free_equal1
spare_g18_nor2_1_1 | bits 4 and 5 equal to free_id (90 um from its anchor) | A=+eco_free_differs4 B=+eco_free_differs5 Y=+eco_free_equal2
spare_g20_and2_1_1 | bits 0 to 3 equal to free_id (64 um from its anchor) | A=+eco_free_equal0 B=+eco_free_equal1 X=+eco_free_equal_low
spare_g19_and2_1_1 | bits 4 and 5 equal, free_valid (75 um from its anchor) | A=+eco_free_equal2 B=u_gather.free_valid X=+eco_free_equal_high
spare_g20_nand2_1_0 | the response's ID is not the free beat's (81 um from its anchor) | A=+eco_free_equal_low B=+eco_free_equal_high Y=+eco_free_match_n
spare_g46_and2_1_0 | no beat in flight has the response's ID (172 um from its anchor) | A=+eco_land_match_n B=+eco_free_match_n X=+eco_not_in_flight
spare_g47_and2_1_0 | the response's ID is outstanding (62 um from its anchor) | A=+eco_lookup_busy B=+eco_not_in_flight X=+eco_outstanding
spare_g47_buf_4_0 | outstanding to the land register and along the strip (29 um from its anchor) | A=+eco_outstanding X=+eco_outstanding_local
spare_g45_and2_1_0 | land_valid only for an outstanding beat (76 um from its anchor) | A=net6401 B=+eco_outstanding_local X=+eco_land_valid_d
spare_g42_buf_4_0 | outstanding to the east beat valids and the stray gate (35 um from its anchor) | A=+eco_outstanding_local X=+eco_outstanding_east
spare_g34_buf_4_0 | outstanding to the west beat valids (12 um from its anchor) | A=+eco_outstanding_east X=+eco_outstanding_west
spare_g33_and2_1_1 | beat_valid[0] only for an outstanding beat (53 um from its anchor) | A=_04500_ B=+eco_outstanding_west X=+eco_beat_valid0_d
spare_g35_and2_1_1 | beat_valid[1] only for an outstanding beat (37 um from its anchor) | A=_04501_ B=+eco_outstanding_west X=+eco_beat_valid1_d
spare_g42_and2_1_0 | beat_valid[2] only for an outstanding beat (44 um from its anchor) | A=net5256 B=+eco_outstanding_east X=+eco_beat_valid2_d
spare_g42_and2_1_1 | beat_valid[3] only for an outstanding beat (39 um from its anchor) | A=net5257 B=+eco_outstanding_east X=+eco_beat_valid3_d
spare_g42_nor2_1_1 | a response whose ID is not outstanding (26 um from its anchor) | A=_00584_ B=+eco_outstanding_east Y=+eco_stray
spare_g40_buf_4_0 | stray pulse onto the strip (105 um from its anchor) | A=+eco_stray X=+eco_stray_out
spare_g12_buf_4_0 | stray pulse along the strip (176 um from its anchor) | A=+eco_stray_out X=+eco_stray_mid
spare_g34_nand2_1_0 | no write of 1 to STATUS bit 11 (37 um from its anchor) | A=_01350_ B=u_regport.hold_data\[11\] Y=+eco_stray_clear_n
spare_g34_a21oi_1_0 | stray_seen next state, inverted (24 um from its anchor) | A1=+eco_stray_seen A2=+eco_stray_clear_n B1=+eco_stray_mid Y=+eco_stray_seen_n
spare_g34_inv_1_0 | stray_seen next state (45 um from its anchor) | A=+eco_stray_seen_n Y=+eco_stray_seen_d
spare_g34_sdfrbpq_1_0 | STATUS bit 11, stray_seen (61 um from its anchor) | D=+eco_stray_seen_d CLK=clknet_leaf_93_core_clk RESET_B=net9165 SCE=net2034 SCD=u_regport.u_core.start_refused Q=+eco_stray_seen
spare_g08_nand2_1_0 | STATUS bit 11 set and low address bits of STATUS, inverted (102 um from its anchor) | A=_00863_ B=+eco_stray_seen Y=+eco_read11_status_n
spare_g08_nor2_1_1 | STATUS read with bit 11 set (98 um from its anchor) | A=+eco_read11_status_n B=_00894_ Y=+eco_read11_status
spare_g08_nor2_1_0 | read value bit 11, inverted (100 um from its anchor) | A=+eco_read11_status B=_00999_ Y=+eco_read11_n
spare_g08_inv_1_1 | read value bit 11 (95 um from its anchor) | A=+eco_read11_n Y=+eco_read11
move | scan data behind the buffer eco_response_id0_compare | u_gather.u_id_table.g_entry\[58\].stored\[1\]$_DFF_P_/SCD=+eco_response_id0_compare
move | scan data behind the buffer eco_response_id4 | u_gather.land_id\[4\]$_DFF_P_/SCD=+eco_response_id4
move | land_valid from the gated beat | u_gather.land_valid$_DFF_PP0_/D=+eco_land_valid_d
move | beat_valid[0] from the gated beat | u_gather.beat_valid\[0\]$_DFF_PP0_/D=+eco_beat_valid0_d
move | beat_valid[1] from the gated beat | u_gather.beat_valid\[1\]$_DFF_PP0_/D=+eco_beat_valid1_d
move | beat_valid[2] from the gated beat | u_gather.beat_valid\[2\]$_DFF_PP0_/D=+eco_beat_valid2_d
move | beat_valid[3] from the gated beat | u_gather.beat_valid\[3\]$_DFF_PP0_/D=+eco_beat_valid3_d
move | scan chain continues after stray_seen | u_gather.row\[7\]$_DFFE_PP0P_/SCD=+eco_stray_seen
move | read data bit 11 takes the new value | _06383_/A1=+eco_read11
move | revision bit 0, tie-high and tie-low trade nets | u_regport.u_core.u_revision.g_bit\[0\].u_high/L_HI=@u_regport.u_core.u_revision.g_bit\[0\].u_low/L_LO
move | revision bit 0, tie-high and tie-low trade nets | u_regport.u_core.u_revision.g_bit\[0\].u_low/L_LO=@u_regport.u_core.u_revision.g_bit\[0\].u_high/L_HI
move | revision bit 1, tie-high and tie-low trade nets | u_regport.u_core.u_revision.g_bit\[1\].u_high/L_HI=@u_regport.u_core.u_revision.g_bit\[1\].u_low/L_LO
move | revision bit 1, tie-high and tie-low trade nets | u_regport.u_core.u_revision.g_bit\[1\].u_low/L_LO=@u_regport.u_core.u_revision.g_bit\[1\].u_high/L_HI
