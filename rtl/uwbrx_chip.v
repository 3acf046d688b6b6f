module uwbrx_chip (
    input  wire        clk_core,
    input  wire        clk_sample,
    input  wire        clk_host,
    input  wire        rst_core_n,
    input  wire        rst_sample_n,
    input  wire        rst_host_n,
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire        time_sync,
    input  wire [14:0] sample_i,
    input  wire [14:0] sample_q,
    input  wire        sample_valid,
    output wire [1:0]  fe_ctrl,
    input  wire [7:0]  host_rx_data,
    input  wire        host_rx_valid,
    output wire        host_rx_ready,
    output wire [7:0]  host_tx_data,
    output wire        host_tx_valid,
    input  wire        host_tx_ready,
    output wire        irq,
    output wire [4:0]  status
);

    wire        core_clk_core;
    wire        core_clk_sample;
    wire        core_clk_host;
    wire        core_rst_core_n;
    wire        core_rst_sample_n;
    wire        core_rst_host_n;
    wire        core_test_mode;
    wire        core_scan_en;
    wire        core_time_sync;
    wire [14:0] core_sample_i;
    wire [14:0] core_sample_q;
    wire        core_sample_valid;
    wire [1:0]  core_fe_ctrl;
    wire [7:0]  core_host_rx_data;
    wire        core_host_rx_valid;
    wire        core_host_rx_ready;
    wire [7:0]  core_host_tx_data;
    wire        core_host_tx_valid;
    wire        core_host_tx_ready;
    wire        core_irq;
    wire [4:0]  core_status;

    // clocks, resets and test
    sg13g2_IOPadIn u_pad_clk_core (.pad(clk_core), .p2c(core_clk_core));
    sg13g2_IOPadIn u_pad_clk_sample (.pad(clk_sample), .p2c(core_clk_sample));
    sg13g2_IOPadIn u_pad_clk_host (.pad(clk_host), .p2c(core_clk_host));
    sg13g2_IOPadIn u_pad_rst_core_n (.pad(rst_core_n), .p2c(core_rst_core_n));
    sg13g2_IOPadIn u_pad_rst_sample_n (.pad(rst_sample_n), .p2c(core_rst_sample_n));
    sg13g2_IOPadIn u_pad_rst_host_n (.pad(rst_host_n), .p2c(core_rst_host_n));
    sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(core_test_mode));
    sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(core_scan_en));
    sg13g2_IOPadIn u_pad_time_sync (.pad(time_sync), .p2c(core_time_sync));

    // sample bus
    sg13g2_IOPadIn u_pad_sample_i_0 (.pad(sample_i[0]), .p2c(core_sample_i[0]));
    sg13g2_IOPadIn u_pad_sample_i_1 (.pad(sample_i[1]), .p2c(core_sample_i[1]));
    sg13g2_IOPadIn u_pad_sample_i_2 (.pad(sample_i[2]), .p2c(core_sample_i[2]));
    sg13g2_IOPadIn u_pad_sample_i_3 (.pad(sample_i[3]), .p2c(core_sample_i[3]));
    sg13g2_IOPadIn u_pad_sample_i_4 (.pad(sample_i[4]), .p2c(core_sample_i[4]));
    sg13g2_IOPadIn u_pad_sample_i_5 (.pad(sample_i[5]), .p2c(core_sample_i[5]));
    sg13g2_IOPadIn u_pad_sample_i_6 (.pad(sample_i[6]), .p2c(core_sample_i[6]));
    sg13g2_IOPadIn u_pad_sample_i_7 (.pad(sample_i[7]), .p2c(core_sample_i[7]));
    sg13g2_IOPadIn u_pad_sample_i_8 (.pad(sample_i[8]), .p2c(core_sample_i[8]));
    sg13g2_IOPadIn u_pad_sample_i_9 (.pad(sample_i[9]), .p2c(core_sample_i[9]));
    sg13g2_IOPadIn u_pad_sample_i_10 (.pad(sample_i[10]), .p2c(core_sample_i[10]));
    sg13g2_IOPadIn u_pad_sample_i_11 (.pad(sample_i[11]), .p2c(core_sample_i[11]));
    sg13g2_IOPadIn u_pad_sample_i_12 (.pad(sample_i[12]), .p2c(core_sample_i[12]));
    sg13g2_IOPadIn u_pad_sample_i_13 (.pad(sample_i[13]), .p2c(core_sample_i[13]));
    sg13g2_IOPadIn u_pad_sample_i_14 (.pad(sample_i[14]), .p2c(core_sample_i[14]));
    sg13g2_IOPadIn u_pad_sample_q_0 (.pad(sample_q[0]), .p2c(core_sample_q[0]));
    sg13g2_IOPadIn u_pad_sample_q_1 (.pad(sample_q[1]), .p2c(core_sample_q[1]));
    sg13g2_IOPadIn u_pad_sample_q_2 (.pad(sample_q[2]), .p2c(core_sample_q[2]));
    sg13g2_IOPadIn u_pad_sample_q_3 (.pad(sample_q[3]), .p2c(core_sample_q[3]));
    sg13g2_IOPadIn u_pad_sample_q_4 (.pad(sample_q[4]), .p2c(core_sample_q[4]));
    sg13g2_IOPadIn u_pad_sample_q_5 (.pad(sample_q[5]), .p2c(core_sample_q[5]));
    sg13g2_IOPadIn u_pad_sample_q_6 (.pad(sample_q[6]), .p2c(core_sample_q[6]));
    sg13g2_IOPadIn u_pad_sample_q_7 (.pad(sample_q[7]), .p2c(core_sample_q[7]));
    sg13g2_IOPadIn u_pad_sample_q_8 (.pad(sample_q[8]), .p2c(core_sample_q[8]));
    sg13g2_IOPadIn u_pad_sample_q_9 (.pad(sample_q[9]), .p2c(core_sample_q[9]));
    sg13g2_IOPadIn u_pad_sample_q_10 (.pad(sample_q[10]), .p2c(core_sample_q[10]));
    sg13g2_IOPadIn u_pad_sample_q_11 (.pad(sample_q[11]), .p2c(core_sample_q[11]));
    sg13g2_IOPadIn u_pad_sample_q_12 (.pad(sample_q[12]), .p2c(core_sample_q[12]));
    sg13g2_IOPadIn u_pad_sample_q_13 (.pad(sample_q[13]), .p2c(core_sample_q[13]));
    sg13g2_IOPadIn u_pad_sample_q_14 (.pad(sample_q[14]), .p2c(core_sample_q[14]));
    sg13g2_IOPadIn u_pad_sample_valid (.pad(sample_valid), .p2c(core_sample_valid));
    sg13g2_IOPadOut16mA u_pad_fe_ctrl_0 (.pad(fe_ctrl[0]), .c2p(core_fe_ctrl[0]));
    sg13g2_IOPadOut16mA u_pad_fe_ctrl_1 (.pad(fe_ctrl[1]), .c2p(core_fe_ctrl[1]));

    // host port
    sg13g2_IOPadIn u_pad_host_rx_data_0 (.pad(host_rx_data[0]), .p2c(core_host_rx_data[0]));
    sg13g2_IOPadIn u_pad_host_rx_data_1 (.pad(host_rx_data[1]), .p2c(core_host_rx_data[1]));
    sg13g2_IOPadIn u_pad_host_rx_data_2 (.pad(host_rx_data[2]), .p2c(core_host_rx_data[2]));
    sg13g2_IOPadIn u_pad_host_rx_data_3 (.pad(host_rx_data[3]), .p2c(core_host_rx_data[3]));
    sg13g2_IOPadIn u_pad_host_rx_data_4 (.pad(host_rx_data[4]), .p2c(core_host_rx_data[4]));
    sg13g2_IOPadIn u_pad_host_rx_data_5 (.pad(host_rx_data[5]), .p2c(core_host_rx_data[5]));
    sg13g2_IOPadIn u_pad_host_rx_data_6 (.pad(host_rx_data[6]), .p2c(core_host_rx_data[6]));
    sg13g2_IOPadIn u_pad_host_rx_data_7 (.pad(host_rx_data[7]), .p2c(core_host_rx_data[7]));
    sg13g2_IOPadIn u_pad_host_rx_valid (.pad(host_rx_valid), .p2c(core_host_rx_valid));
    sg13g2_IOPadOut16mA u_pad_host_rx_ready (.pad(host_rx_ready), .c2p(core_host_rx_ready));
    sg13g2_IOPadOut16mA u_pad_host_tx_data_0 (.pad(host_tx_data[0]), .c2p(core_host_tx_data[0]));
    sg13g2_IOPadOut16mA u_pad_host_tx_data_1 (.pad(host_tx_data[1]), .c2p(core_host_tx_data[1]));
    sg13g2_IOPadOut16mA u_pad_host_tx_data_2 (.pad(host_tx_data[2]), .c2p(core_host_tx_data[2]));
    sg13g2_IOPadOut16mA u_pad_host_tx_data_3 (.pad(host_tx_data[3]), .c2p(core_host_tx_data[3]));
    sg13g2_IOPadOut16mA u_pad_host_tx_data_4 (.pad(host_tx_data[4]), .c2p(core_host_tx_data[4]));
    sg13g2_IOPadOut16mA u_pad_host_tx_data_5 (.pad(host_tx_data[5]), .c2p(core_host_tx_data[5]));
    sg13g2_IOPadOut16mA u_pad_host_tx_data_6 (.pad(host_tx_data[6]), .c2p(core_host_tx_data[6]));
    sg13g2_IOPadOut16mA u_pad_host_tx_data_7 (.pad(host_tx_data[7]), .c2p(core_host_tx_data[7]));
    sg13g2_IOPadOut16mA u_pad_host_tx_valid (.pad(host_tx_valid), .c2p(core_host_tx_valid));
    sg13g2_IOPadIn u_pad_host_tx_ready (.pad(host_tx_ready), .p2c(core_host_tx_ready));

    // interrupt and status
    sg13g2_IOPadOut16mA u_pad_irq (.pad(irq), .c2p(core_irq));
    sg13g2_IOPadOut16mA u_pad_status_0 (.pad(status[0]), .c2p(core_status[0]));
    sg13g2_IOPadOut16mA u_pad_status_1 (.pad(status[1]), .c2p(core_status[1]));
    sg13g2_IOPadOut16mA u_pad_status_2 (.pad(status[2]), .c2p(core_status[2]));
    sg13g2_IOPadOut16mA u_pad_status_3 (.pad(status[3]), .c2p(core_status[3]));
    sg13g2_IOPadOut16mA u_pad_status_4 (.pad(status[4]), .c2p(core_status[4]));

    // core supply, one of each on every side, a second vdd on the south side and a second vss on the north side
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_north ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_east ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_south_0 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_south_1 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_west ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_north_0 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_north_1 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_east ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_south ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_west ();

    // i/o supply, an iovdd and an iovss on every side, among the outputs where a side has them
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west_0 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west_1 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east_0 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east_1 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west ();

    uwbrx_core u_core (
        .clk_core(core_clk_core),
        .clk_sample(core_clk_sample),
        .clk_host(core_clk_host),
        .rst_core_n(core_rst_core_n),
        .rst_sample_n(core_rst_sample_n),
        .rst_host_n(core_rst_host_n),
        .test_mode(core_test_mode),
        .scan_en(core_scan_en),
        .sample_i(core_sample_i),
        .sample_q(core_sample_q),
        .sample_valid(core_sample_valid),
        .time_sync(core_time_sync),
        .host_rx_data(core_host_rx_data),
        .host_rx_valid(core_host_rx_valid),
        .host_tx_ready(core_host_tx_ready),
        .fe_ctrl(core_fe_ctrl),
        .host_rx_ready(core_host_rx_ready),
        .host_tx_data(core_host_tx_data),
        .host_tx_valid(core_host_tx_valid),
        .irq(core_irq),
        .status(core_status)
    );

endmodule
