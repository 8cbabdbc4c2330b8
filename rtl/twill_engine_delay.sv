module twill_engine_delay #(
    parameter int WIDTH = 28,
    parameter int DEPTH = 32
) (
    input  logic             clk,
    input  logic [WIDTH-1:0] data_in,
    output logic [WIDTH-1:0] data_out
);

    logic [WIDTH-1:0] line [DEPTH];

    always_ff @(posedge clk) begin
        line[0] <= data_in;
        for (int index = 1; index < DEPTH; index++) begin
            line[index] <= line[index - 1];
        end
    end

    assign data_out = line[DEPTH - 1];

endmodule
