module xrc_sram_256x32 (
    input  wire        clk0,
    input  wire        en0,
    input  wire        we0,
    input  wire [7:0]  addr0,
    input  wire [31:0] wdata0,
    output wire [31:0] rdata0,
    input  wire        clk1,
    input  wire        en1,
    input  wire [7:0]  addr1,
    output wire [31:0] rdata1
);

    sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
        .clk0   (clk0),
        .csb0   (~en0),
        .web0   (~we0),
        .wmask0 (4'hf),
        .addr0  (addr0),
        .din0   (wdata0),
        .dout0  (rdata0),
        .clk1   (clk1),
        .csb1   (~en1),
        .addr1  (addr1),
        .dout1  (rdata1)
    );

endmodule
