// sixteen chains of three scan flops behind the scan clock multiplexer; the middle
// flop of chain 5 takes its scan input from a constant, so that chain is broken
module xrc (
    input  wire [5:0]  rx_clk,
    input  wire [5:0]  rx_rst_n,
    input  wire [95:0] lane_data,
    input  wire        core_clk,
    input  wire        core_rst_n,
    input  wire        xpos_tvalid,
    output wire        xpos_tready,
    input  wire [63:0] xpos_tdata,
    input  wire        xpos_tlast,
    input  wire [2:0]  xpos_tdest,
    input  wire        esig_tvalid,
    output wire        esig_tready,
    input  wire [31:0] esig_tdata,
    input  wire        esig_tlast,
    input  wire [2:0]  esig_tdest,
    output wire        res_tvalid,
    input  wire        res_tready,
    output wire [63:0] res_tdata,
    output wire        res_tlast,
    input  wire        hclk,
    input  wire        hresetn,
    input  wire        hsel,
    input  wire [11:0] haddr,
    input  wire [1:0]  htrans,
    input  wire        hwrite,
    input  wire [2:0]  hsize,
    input  wire [2:0]  hburst,
    input  wire [3:0]  hprot,
    input  wire [31:0] hwdata,
    input  wire        hready,
    output wire        hreadyout,
    output wire [31:0] hrdata,
    output wire        hresp,
    output wire        irq,
    input  wire        scan_clk,
    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [15:0] scan_in,
    output wire [15:0] scan_out
);

    wire clock;

    sky130_fd_sc_hd__mux2_4 u_mux (.A0(core_clk), .A1(scan_clk), .S(test_mode), .X(clock));

    genvar chain;
    generate
        for (chain = 0; chain < 16; chain = chain + 1) begin : gen_chain
            wire [2:0] q;
            wire       link;

            assign link = (chain == 5) ? 1'b0 : q[0];

            sky130_fd_sc_hd__sdfrtp_1 u_first (.CLK(clock), .D(1'b0), .SCD(scan_in[chain]), .SCE(scan_en), .RESET_B(core_rst_n), .Q(q[0]));
            sky130_fd_sc_hd__sdfrtp_1 u_middle (.CLK(clock), .D(1'b0), .SCD(link), .SCE(scan_en), .RESET_B(core_rst_n), .Q(q[1]));
            sky130_fd_sc_hd__sdfrtp_1 u_last (.CLK(clock), .D(1'b0), .SCD(q[1]), .SCE(scan_en), .RESET_B(core_rst_n), .Q(q[2]));
            sky130_fd_sc_hd__and2_1 u_gate (.A(q[2]), .B(test_mode), .X(scan_out[chain]));
        end
    endgenerate

    assign xpos_tready = 1'b0;
    assign esig_tready = 1'b0;
    assign res_tvalid = 1'b0;
    assign res_tdata = 64'd0;
    assign res_tlast = 1'b0;
    assign hreadyout = 1'b1;
    assign hrdata = 32'd0;
    assign hresp = 1'b0;
    assign irq = 1'b0;

endmodule
