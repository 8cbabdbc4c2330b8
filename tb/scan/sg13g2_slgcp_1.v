// Model of the kit's clock gate, which Yosys leaves out of its Liberty models (a statetable).
// The enable latch is open while CLK is low.
module sg13g2_slgcp_1 (GATE, SCE, CLK, GCLK);
    input GATE;
    input SCE;
    input CLK;
    output GCLK;

    reg enable;

    always @(CLK or GATE or SCE) begin
        if (!CLK) begin
            enable = GATE | SCE;
        end
    end

    assign GCLK = CLK & enable;
endmodule
