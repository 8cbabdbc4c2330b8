module twill_ring_node (
    input  logic       clk,
    input  logic       reset_n,
    input  logic       in_valid,
    input  logic [7:0] in_data,
    input  logic [7:0] read_data,
    output logic       out_valid,
    output logic [7:0] out_data,
    output logic       write_strobe,
    output logic       read_strobe,
    output logic [6:0] access_address,
    output logic [7:0] write_data
);

    logic       in_valid_pin;
    logic [7:0] in_data_pin;
    logic       armed;
    logic       accept;
    logic [1:0] byte_count;
    logic       hop_byte;
    logic       command_byte;
    logic       data_byte;
    logic       addressed;
    logic [7:0] command;

    // pin registers
    // The valid register resets to 1 so that a byte is taken only after ring_in_valid has been seen low
    // outside reset, which keeps a reset released inside a frame from misframing.
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            in_valid_pin <= 1'b1;
            in_data_pin <= 8'd0;
        end else begin
            in_valid_pin <= in_valid;
            in_data_pin <= in_data;
        end
    end

    // framing
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            armed <= 1'b0;
            byte_count <= 2'd0;
        end else begin
            armed <= armed | ~in_valid_pin;
            if (!accept) begin
                byte_count <= 2'd0;
            end else if (byte_count != 2'd3) begin
                byte_count <= byte_count + 2'd1;
            end
        end
    end

    assign accept = in_valid_pin & armed;
    assign hop_byte = accept & (byte_count == 2'd0);
    assign command_byte = accept & (byte_count == 2'd1);
    assign data_byte = accept & (byte_count == 2'd2);

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            addressed <= 1'b0;
            command <= 8'd0;
        end else begin
            if (hop_byte) begin
                addressed <= in_data_pin == 8'd0;
            end
            if (command_byte) begin
                command <= in_data_pin;
            end
        end
    end

    // register access on the data byte
    assign write_strobe = data_byte & addressed & command[7];
    assign read_strobe = data_byte & addressed & ~command[7];
    assign access_address = command[6:0];
    assign write_data = in_data_pin;

    // forwarding
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= accept;
        end
    end

    // The data register has no reset. A clear at the assertion of reset_n would change the byte between edges,
    // while the next node may still take it with the valid high.
    always_ff @(posedge clk) begin
        if (hop_byte) begin
            out_data <= in_data_pin - 8'd1;
        end else if (read_strobe) begin
            out_data <= read_data;
        end else begin
            out_data <= in_data_pin;
        end
    end

endmodule
