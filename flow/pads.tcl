# pad lists, north and south west to east, east and west south to north
set side_pads(north) {
    u_pad_sample_i_0 u_pad_sample_i_1 u_pad_iovdd_north u_pad_sample_i_2 u_pad_sample_i_3
    u_pad_vdd_north u_pad_sample_i_4 u_pad_sample_i_5 u_pad_iovss_north u_pad_sample_i_6
    u_pad_vss_north_0 u_pad_sample_i_7 u_pad_vss_north_1 u_pad_sample_i_8 u_pad_sample_i_9
    u_pad_sample_i_10 u_pad_sample_i_11 u_pad_sample_i_12 u_pad_sample_i_13 u_pad_sample_i_14
    u_pad_sample_valid u_pad_clk_sample
}
set side_pads(east) {
    u_pad_fe_ctrl_1 u_pad_fe_ctrl_0 u_pad_iovss_east_0 u_pad_sample_q_14 u_pad_sample_q_13
    u_pad_sample_q_12 u_pad_vdd_east u_pad_sample_q_11 u_pad_sample_q_10 u_pad_sample_q_9
    u_pad_iovdd_east u_pad_sample_q_8 u_pad_vss_east u_pad_sample_q_7 u_pad_sample_q_6
    u_pad_sample_q_5 u_pad_sample_q_4 u_pad_sample_q_3 u_pad_iovss_east_1 u_pad_sample_q_2
    u_pad_sample_q_1 u_pad_sample_q_0
}
set side_pads(south) {
    u_pad_host_rx_data_0 u_pad_host_rx_data_1 u_pad_vdd_south_0 u_pad_host_rx_data_2 u_pad_host_rx_data_3
    u_pad_host_rx_data_4 u_pad_vss_south u_pad_host_rx_data_5 u_pad_host_rx_data_6 u_pad_host_rx_data_7
    u_pad_iovss_south u_pad_host_tx_valid u_pad_host_tx_data_0 u_pad_host_tx_data_1 u_pad_vdd_south_1
    u_pad_host_tx_data_2 u_pad_host_tx_data_3 u_pad_host_tx_data_4 u_pad_iovdd_south u_pad_host_tx_data_5
    u_pad_host_tx_data_6 u_pad_host_tx_data_7
}
set side_pads(west) {
    u_pad_host_tx_ready u_pad_host_rx_valid u_pad_iovdd_west_0 u_pad_host_rx_ready u_pad_clk_host
    u_pad_rst_host_n u_pad_vdd_west u_pad_test_mode u_pad_scan_en u_pad_clk_core
    u_pad_iovss_west u_pad_rst_core_n u_pad_rst_sample_n u_pad_time_sync u_pad_vss_west
    u_pad_irq u_pad_status_0 u_pad_status_1 u_pad_iovdd_west_1 u_pad_status_2
    u_pad_status_3 u_pad_status_4
}
set supply_masters {sg13g2_IOPadVdd sg13g2_IOPadVss sg13g2_IOPadIOVdd sg13g2_IOPadIOVss}
