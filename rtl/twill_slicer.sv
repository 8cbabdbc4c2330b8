module twill_slicer #(
    parameter int ENGINE_WIDTH = 14
) (
    input  logic                    clk,
    input  logic [2:0]              order,
    input  logic [ENGINE_WIDTH-1:0] sample,
    output logic [11:0]             soft_value,
    output logic [4:0]              index,
    output logic [11:0]             decision
);

    localparam int W = ENGINE_WIDTH;

    logic        overflow;
    logic [11:0] soft_1;
    logic [11:0] offset_soft;
    logic [4:0]  next_index;
    logic [11:0] next_decision;

    // saturate to 12 bits
    assign overflow = (sample[W-1:11] != '0) & (sample[W-1:11] != '1);

    always_ff @(posedge clk) begin
        if (!overflow) begin
            soft_1 <= sample[11:0];
        end else if (sample[W-1]) begin
            soft_1 <= 12'h800;
        end else begin
            soft_1 <= 12'h7ff;
        end
    end

    // the index is the top q bits of the soft value plus 2048, the decision the centre of its cell
    assign offset_soft = {~soft_1[11], soft_1[10:0]};

    always_comb begin
        case (order)
            3'd1: begin
                next_index = {4'd0, offset_soft[11]};
                next_decision = {soft_1[11], 11'h400};
            end
            3'd2: begin
                next_index = {3'd0, offset_soft[11:10]};
                next_decision = {soft_1[11:10], 10'h200};
            end
            3'd3: begin
                next_index = {2'd0, offset_soft[11:9]};
                next_decision = {soft_1[11:9], 9'h100};
            end
            3'd4: begin
                next_index = {1'd0, offset_soft[11:8]};
                next_decision = {soft_1[11:8], 8'h80};
            end
            default: begin
                next_index = offset_soft[11:7];
                next_decision = {soft_1[11:7], 7'h40};
            end
        endcase
    end

    always_ff @(posedge clk) begin
        soft_value <= soft_1;
        index <= next_index;
        decision <= next_decision;
    end

endmodule
