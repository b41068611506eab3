module sky130_sram_1kbyte_1rw1r_32x256_8 (
    input         clk0,
    input         csb0,
    input         web0,
    input  [3:0]  wmask0,
    input  [7:0]  addr0,
    input  [31:0] din0,
    output reg [31:0] dout0,
    input         clk1,
    input         csb1,
    input  [7:0]  addr1,
    output reg [31:0] dout1
);

    reg [31:0] memory [0:255];

    // read data is only held for the cycle after a read, as in the kit's model
    always @(posedge clk0) begin
        if (!csb0 && !web0) begin
            if (wmask0[0])
                memory[addr0][7:0] <= din0[7:0];
            if (wmask0[1])
                memory[addr0][15:8] <= din0[15:8];
            if (wmask0[2])
                memory[addr0][23:16] <= din0[23:16];
            if (wmask0[3])
                memory[addr0][31:24] <= din0[31:24];
        end
        if (!csb0 && web0)
            dout0 <= memory[addr0];
        else
            dout0 <= 32'bx;
    end

    always @(posedge clk1) begin
        if (!csb1)
            dout1 <= memory[addr1];
        else
            dout1 <= 32'bx;
    end

endmodule
