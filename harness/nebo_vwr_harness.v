module nebo_vwr_harness (
    input clk_line,
    input clk_trc,
    input pclk,
    input line_rst_n,
    input trc_rst_n,
    input presetn,
    input [511:1] rx_data,
    input [15:0] rx_mark,
    output [511:1] tx_data,
    output [15:0] tx_mark,
    input [383:0] trc_in,
    output [383:1] trc_out,
    input [15:0] paddr,
    input psel,
    input penable,
    input pwrite,
    input [31:0] pwdata,
    output [31:1] prdata,
    output pready,
    output pslverr,
    input test_mode,
    input scan_en,
    input [31:0] scan_in,
    output [31:0] scan_out,
    input link_in,
    output link_out,
    output trace_out,
    output apb_out
);

    wire link_launch_n;
    wire link_word;
    wire trace_word;
    wire apb_word;

    // register into the block, bit 0 of the receive words
    DFFHQNx1_ASAP7_75t_R link_launch (
        .CLK(clk_line),
        .D(link_in),
        .QN(link_launch_n)
    );

    // registers behind the block: transmit, trace and read data bit 0
    DFFHQNx1_ASAP7_75t_R link_capture (
        .CLK(clk_line),
        .D(link_word),
        .QN(link_out)
    );

    DFFHQNx1_ASAP7_75t_R trace_capture (
        .CLK(clk_trc),
        .D(trace_word),
        .QN(trace_out)
    );

    DFFHQNx1_ASAP7_75t_R apb_capture (
        .CLK(pclk),
        .D(apb_word),
        .QN(apb_out)
    );

    nebo_vwr block (
        .clk_line(clk_line),
        .clk_trc(clk_trc),
        .pclk(pclk),
        .line_rst_n(line_rst_n),
        .trc_rst_n(trc_rst_n),
        .presetn(presetn),
        .rx_data({rx_data, link_launch_n}),
        .rx_mark(rx_mark),
        .tx_data({tx_data, link_word}),
        .tx_mark(tx_mark),
        .trc_in(trc_in),
        .trc_out({trc_out, trace_word}),
        .paddr(paddr),
        .psel(psel),
        .penable(penable),
        .pwrite(pwrite),
        .pwdata(pwdata),
        .prdata({prdata, apb_word}),
        .pready(pready),
        .pslverr(pslverr),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

endmodule
