# Spare cells and connections of release 4.1

# Used spares: release 4.0 name, stage and function
set used_spares {
    {spare_i26_nand2_0 logic "lane 0 forward result valid, inverted"}
    {spare_i26_nor2_0 logic "lane 0 forward result clipped"}
    {spare_i26_mux2_0 logic "lane 0 forward clip of carrier 0"}
    {spare_i26_a21oi_0 logic "lane 0 forward clip of carrier 1, inverted"}
    {spare_i26_inv_0 logic "lane 0 forward clip of carrier 1"}
    {spare_i26_flop_0 S "forward pulse of lane 0, carrier 0"}
    {spare_i26_flop_1 S "forward pulse of lane 0, carrier 1"}
    {spare_i26_buf_1 logic "forward pulse of lane 0, carrier 0, to the flags"}
    {spare_i26_buf_0 logic "forward pulse of lane 0, carrier 1, to the flags"}
    {spare_i28_nand2_0 logic "lane 1 forward result clipped and valid, inverted"}
    {spare_i28_nor2_0 logic "lane 1 forward result clipped"}
    {spare_i28_mux2_0 logic "lane 1 forward clip of carrier 0"}
    {spare_i28_a21oi_0 logic "lane 1 forward clip of carrier 1, inverted"}
    {spare_i28_inv_0 logic "lane 1 forward clip of carrier 1"}
    {spare_i28_flop_0 S "forward pulse of lane 1, carrier 0"}
    {spare_i28_flop_1 S "forward pulse of lane 1, carrier 1"}
    {spare_i28_buf_1 logic "forward pulse of lane 1, carrier 0, to the flags"}
    {spare_i28_buf_0 logic "forward pulse of lane 1, carrier 1, to the flags"}
    {spare_i03_nand2_0 logic "STATUS read in the executing cycle, inverted"}
    {spare_i03_a21oi_0 logic "FWD_SATURATED0 kept or set by lane 0, inverted"}
    {spare_i03_inv_0 logic "forward pulse of lane 1, carrier 0, inverted"}
    {spare_i03_o21ai_0 logic "FWD_SATURATED0 next state"}
    {spare_i03_flop_0 flags "FWD_SATURATED0"}
    {spare_i03_mux2_0 logic "STATUS read data bit 8"}
    {spare_i00_a21oi_0 logic "FWD_SATURATED1 kept or set by lane 0, inverted"}
    {spare_i00_inv_1 logic "forward pulse of lane 1, carrier 1, inverted"}
    {spare_i00_o21ai_0 logic "FWD_SATURATED1 next state"}
    {spare_i00_flop_0 flags "FWD_SATURATED1"}
    {spare_i00_mux2_0 logic "STATUS read data bit 9"}
    {spare_i00_inv_0 logic "pending select bit 0, inverted"}
    {spare_i00_nor2_0 logic "select bit 0 of a read"}
    {spare_i00_nand2_0 logic "ID bit 6"}
}

# New nets
set new_nets {
    lane0_forward_active_n lane0_forward_clipped lane0_forward_clipped_0 lane0_forward_clipped_1_n
    lane0_forward_clipped_1 forward_pulse0_0_far forward_pulse0_1_far
    lane1_forward_valid_clipped_n lane1_forward_clipped lane1_forward_clipped_0 lane1_forward_clipped_1_n
    lane1_forward_clipped_1 forward_pulse1_0_far forward_pulse1_1_far
    status_read_n forward_keep0_n forward_pulse1_0_n forward_saturated_next_0 read_data_next_8
    forward_keep1_n forward_pulse1_1_n forward_saturated_next_1 read_data_next_9
    pending_select_0_n cross_select_next_0 id_read_data_6
}

# Spare pins and their new nets
set spare_pins {
    {spare_i26_nand2_0 A u_lane0.m_valid}
    {spare_i26_nand2_0 B net5276}
    {spare_i26_nand2_0 Y lane0_forward_active_n}
    {spare_i26_nor2_0 A lane0_forward_active_n}
    {spare_i26_nor2_0 B u_lane0._1977_}
    {spare_i26_nor2_0 Y lane0_forward_clipped}
    {spare_i26_mux2_0 A0 lane0_forward_clipped}
    {spare_i26_mux2_0 S u_lane0.carrier_q}
    {spare_i26_mux2_0 X lane0_forward_clipped_0}
    {spare_i26_a21oi_0 A1 lane0_forward_clipped}
    {spare_i26_a21oi_0 A2 u_lane0.carrier_q}
    {spare_i26_a21oi_0 Y lane0_forward_clipped_1_n}
    {spare_i26_inv_0 A lane0_forward_clipped_1_n}
    {spare_i26_inv_0 Y lane0_forward_clipped_1}
    {spare_i26_flop_0 D lane0_forward_clipped_0}
    {spare_i26_flop_0 RESET_B net10743}
    {spare_i26_flop_1 D lane0_forward_clipped_1}
    {spare_i26_flop_1 RESET_B net10743}
    {spare_i26_buf_1 A spare_i26_flop_0_q}
    {spare_i26_buf_1 X forward_pulse0_0_far}
    {spare_i26_buf_0 A spare_i26_flop_1_q}
    {spare_i26_buf_0 X forward_pulse0_1_far}
    {spare_i28_nand2_0 A u_lane1._1979_}
    {spare_i28_nand2_0 B u_lane1.m_valid}
    {spare_i28_nand2_0 Y lane1_forward_valid_clipped_n}
    {spare_i28_nor2_0 A lane1_forward_valid_clipped_n}
    {spare_i28_nor2_0 B net5302}
    {spare_i28_nor2_0 Y lane1_forward_clipped}
    {spare_i28_mux2_0 A0 lane1_forward_clipped}
    {spare_i28_mux2_0 S u_lane1.carrier_q}
    {spare_i28_mux2_0 X lane1_forward_clipped_0}
    {spare_i28_a21oi_0 A1 lane1_forward_clipped}
    {spare_i28_a21oi_0 A2 u_lane1.carrier_q}
    {spare_i28_a21oi_0 Y lane1_forward_clipped_1_n}
    {spare_i28_inv_0 A lane1_forward_clipped_1_n}
    {spare_i28_inv_0 Y lane1_forward_clipped_1}
    {spare_i28_flop_0 D lane1_forward_clipped_0}
    {spare_i28_flop_0 RESET_B net10057}
    {spare_i28_flop_1 D lane1_forward_clipped_1}
    {spare_i28_flop_1 RESET_B net10057}
    {spare_i28_buf_1 A spare_i28_flop_0_q}
    {spare_i28_buf_1 X forward_pulse1_0_far}
    {spare_i28_buf_0 A spare_i28_flop_1_q}
    {spare_i28_buf_0 X forward_pulse1_1_far}
    {spare_i03_nand2_0 A u_ahb_regs.u_eq_regs._005_}
    {spare_i03_nand2_0 B u_ahb_regs.u_eq_regs._065_}
    {spare_i03_nand2_0 Y status_read_n}
    {spare_i03_a21oi_0 A1 spare_i03_flop_0_q}
    {spare_i03_a21oi_0 A2 status_read_n}
    {spare_i03_a21oi_0 B1 forward_pulse0_0_far}
    {spare_i03_a21oi_0 Y forward_keep0_n}
    {spare_i03_inv_0 A forward_pulse1_0_far}
    {spare_i03_inv_0 Y forward_pulse1_0_n}
    {spare_i03_o21ai_0 A1 forward_pulse1_0_n}
    {spare_i03_o21ai_0 B1 forward_keep0_n}
    {spare_i03_o21ai_0 Y forward_saturated_next_0}
    {spare_i03_flop_0 D forward_saturated_next_0}
    {spare_i03_flop_0 RESET_B net6549}
    {spare_i03_mux2_0 A0 u_ahb_regs.u_eq_regs._194_}
    {spare_i03_mux2_0 A1 spare_i03_flop_0_q}
    {spare_i03_mux2_0 S u_ahb_regs.u_eq_regs._065_}
    {spare_i03_mux2_0 X read_data_next_8}
    {spare_i00_a21oi_0 A1 spare_i00_flop_0_q}
    {spare_i00_a21oi_0 A2 status_read_n}
    {spare_i00_a21oi_0 B1 forward_pulse0_1_far}
    {spare_i00_a21oi_0 Y forward_keep1_n}
    {spare_i00_inv_1 A forward_pulse1_1_far}
    {spare_i00_inv_1 Y forward_pulse1_1_n}
    {spare_i00_o21ai_0 A1 forward_pulse1_1_n}
    {spare_i00_o21ai_0 B1 forward_keep1_n}
    {spare_i00_o21ai_0 Y forward_saturated_next_1}
    {spare_i00_flop_0 D forward_saturated_next_1}
    {spare_i00_flop_0 RESET_B net6549}
    {spare_i00_mux2_0 A0 u_ahb_regs.u_eq_regs._196_}
    {spare_i00_mux2_0 A1 spare_i00_flop_0_q}
    {spare_i00_mux2_0 S u_ahb_regs.u_eq_regs._065_}
    {spare_i00_mux2_0 X read_data_next_9}
    {spare_i00_inv_0 A u_ahb_regs.pending_select_q\[0\]}
    {spare_i00_inv_0 Y pending_select_0_n}
    {spare_i00_nor2_0 A pending_select_0_n}
    {spare_i00_nor2_0 B u_ahb_regs.pending_write_q}
    {spare_i00_nor2_0 Y cross_select_next_0}
    {spare_i00_nand2_0 A u_ahb_regs._148_}
    {spare_i00_nand2_0 B u_ahb_regs._114_}
    {spare_i00_nand2_0 Y id_read_data_6}
}

# Pins of release 4.0's cells that move: instance, pin, old net, new net
# A STATUS read takes read data bits 9:8 from the flags, a write crosses with
# select bit 0 low, and ID bits 6:4 change from 3 to 4. Each ID bit that
# turns to 0 has its NAND2 take the read path on both inputs.
set moved_pins {
    {u_ahb_regs.u_eq_regs.cross_read_data_q\[8\]$_SDFF_PP0_ D u_ahb_regs.u_eq_regs._194_ read_data_next_8}
    {u_ahb_regs.u_eq_regs.cross_read_data_q\[9\]$_SDFF_PP0_ D u_ahb_regs.u_eq_regs._196_ read_data_next_9}
    {u_ahb_regs._306_ B1 u_ahb_regs.pending_select_q\[0\] cross_select_next_0}
    {u_ahb_regs.hrdata_q\[6\]$_DFFE_PN0P_ D u_ahb_regs._115_ id_read_data_6}
    {u_ahb_regs._282_ A u_ahb_regs._148_ u_ahb_regs._129_}
    {u_ahb_regs._284_ A net5355 u_ahb_regs._132_}
}

# Used spare flip-flops named as the RTL's registers
set renamed_spares {}
if {[info exists ::env(FDE_ECO_RENAME)] && $::env(FDE_ECO_RENAME)} {
    set renamed_spares {
        {spare_i26_flop_0 {forward_pulse0_q\[0\]$_DFF_PN0_}}
        {spare_i26_flop_1 {forward_pulse0_q\[1\]$_DFF_PN0_}}
        {spare_i28_flop_0 {forward_pulse1_q\[0\]$_DFF_PN0_}}
        {spare_i28_flop_1 {forward_pulse1_q\[1\]$_DFF_PN0_}}
        {spare_i03_flop_0 {u_ahb_regs.u_eq_regs.forward_saturated_q\[0\]$_DFF_PN0_}}
        {spare_i00_flop_0 {u_ahb_regs.u_eq_regs.forward_saturated_q\[1\]$_DFF_PN0_}}
    }
}
set renamed [dict create]
foreach entry $renamed_spares {
    dict set renamed {*}$entry
}
