module twill_ring_crossing #(
    parameter int               WIDTH = 8,
    parameter logic [WIDTH-1:0] RECEIVE_RESET = '0
) (
    input  logic             send_clk,
    input  logic             send_reset_n,
    input  logic             send_enable,
    input  logic [WIDTH-1:0] send_data,
    input  logic             receive_clk,
    input  logic             receive_reset_n,
    input  logic             receive_enable,
    output logic [WIDTH-1:0] receive_data,
    output logic             receive_valid
);

    logic             request;
    logic             request_synced;
    logic             acknowledge;
    logic             acknowledge_synced;
    logic             load;
    logic             capture;
    logic [WIDTH-1:0] bundle;

    // send side
    twill_synchronizer u_acknowledge_sync (
        .clk      (send_clk),
        .reset_n  (send_reset_n),
        .data_in  (acknowledge),
        .data_out (acknowledge_synced)
    );

    assign load = send_enable & ~request & ~acknowledge_synced;

    always_ff @(posedge send_clk or negedge send_reset_n) begin
        if (!send_reset_n) begin
            request <= 1'b0;
        end else begin
            request <= load | (request & ~acknowledge_synced);
        end
    end

    // The bundle has no reset and changes only while both handshake lines are low, so a receiver that is
    // capturing when the sender's reset arrives still sees a stable word.
    always_ff @(posedge send_clk) begin
        if (load) begin
            bundle <= send_data;
        end
    end

    // receive side
    twill_synchronizer u_request_sync (
        .clk      (receive_clk),
        .reset_n  (receive_reset_n),
        .data_in  (request),
        .data_out (request_synced)
    );

    assign capture = receive_enable & request_synced & ~acknowledge;

    always_ff @(posedge receive_clk or negedge receive_reset_n) begin
        if (!receive_reset_n) begin
            acknowledge <= 1'b0;
            receive_valid <= 1'b0;
        end else begin
            acknowledge <= receive_enable & request_synced;
            receive_valid <= capture;
        end
    end

    always_ff @(posedge receive_clk or negedge receive_reset_n) begin
        if (!receive_reset_n) begin
            receive_data <= RECEIVE_RESET;
        end else if (capture) begin
            receive_data <= bundle;
        end
    end

endmodule
