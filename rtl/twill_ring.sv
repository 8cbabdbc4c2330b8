module twill_ring (
    input  logic        ring_clk,
    input  logic        ring_rst_n,
    input  logic        ring_in_valid,
    input  logic [7:0]  ring_in_data,
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        period_first,
    input  logic        tap_reset_done,
    input  logic        symbol_missing_event,
    input  logic        symbol_collision_event,
    input  logic        mse_valid,
    input  logic [15:0] mse,
    output logic        ring_out_valid,
    output logic [7:0]  ring_out_data,
    output logic        freeze,
    output logic [2:0]  order,
    output logic [3:0]  step_ff,
    output logic [3:0]  step_fb,
    output logic [4:0]  cursor,
    output logic        tap_reset_pending
);

    localparam int CONFIG_WIDTH = 20;
    localparam int STATUS_WIDTH = 38;

    logic                    write_strobe;
    logic                    read_strobe;
    logic [6:0]              access_address;
    logic [7:0]              write_data;
    logic [7:0]              read_data;
    logic                    ring_crossing_enable;
    logic                    core_crossing_enable;

    // ring side of the configuration
    logic                    ring_config_valid;
    logic                    ring_freeze;
    logic [2:0]              ring_order;
    logic [3:0]              ring_step_ff;
    logic [3:0]              ring_step_fb;
    logic [4:0]              ring_cursor;
    logic                    ring_tap_reset_request;
    logic                    ring_clear_status_request;

    // configuration as received by the core
    logic [CONFIG_WIDTH-1:0] config_send;
    logic [CONFIG_WIDTH-1:0] config_receive;
    logic                    config_valid;

    // core status
    logic                    core_config_valid;
    logic                    tap_reset_acknowledged;
    logic                    clear_status_acknowledged;
    logic                    symbol_missing;
    logic                    symbol_collision;
    logic [15:0]             mse_held;

    // status as received by the ring
    logic [STATUS_WIDTH-1:0] status_send;
    logic [STATUS_WIDTH-1:0] status_receive;
    logic                    status_valid;

    twill_ring_node u_node (
        .clk            (ring_clk),
        .reset_n        (ring_rst_n),
        .in_valid       (ring_in_valid),
        .in_data        (ring_in_data),
        .read_data      (read_data),
        .out_valid      (ring_out_valid),
        .out_data       (ring_out_data),
        .write_strobe   (write_strobe),
        .read_strobe    (read_strobe),
        .access_address (access_address),
        .write_data     (write_data)
    );

    twill_ring_registers u_registers (
        .clk                      (ring_clk),
        .reset_n                  (ring_rst_n),
        .test_mode                (test_mode),
        .write_strobe             (write_strobe),
        .read_strobe              (read_strobe),
        .access_address           (access_address),
        .write_data               (write_data),
        .read_data                (read_data),
        .status_valid             (status_valid),
        .status_core_config_valid (status_receive[37]),
        .status_freeze            (status_receive[36]),
        .status_order             (status_receive[35:33]),
        .status_step_ff           (status_receive[32:29]),
        .status_step_fb           (status_receive[28:25]),
        .status_cursor            (status_receive[24:20]),
        .status_tap_reset_done    (status_receive[19]),
        .status_clear_status_done (status_receive[18]),
        .status_symbol_missing    (status_receive[17]),
        .status_symbol_collision  (status_receive[16]),
        .status_mse               (status_receive[15:0]),
        .crossing_enable          (ring_crossing_enable),
        .ring_config_valid        (ring_config_valid),
        .freeze                   (ring_freeze),
        .order                    (ring_order),
        .step_ff                  (ring_step_ff),
        .step_fb                  (ring_step_fb),
        .cursor                   (ring_cursor),
        .tap_reset_request        (ring_tap_reset_request),
        .clear_status_request     (ring_clear_status_request)
    );

    // configuration crossing, ring_clk to clk
    assign config_send = {ring_config_valid, ring_freeze, ring_order, ring_step_ff, ring_step_fb, ring_cursor,
                          ring_tap_reset_request, ring_clear_status_request};

    twill_ring_crossing #(
        .WIDTH (CONFIG_WIDTH)
    ) u_config_crossing (
        .send_clk        (ring_clk),
        .send_reset_n    (ring_rst_n),
        .send_enable     (ring_crossing_enable),
        .send_data       (config_send),
        .receive_clk     (clk),
        .receive_reset_n (rst_n),
        .receive_enable  (core_crossing_enable),
        .receive_data    (config_receive),
        .receive_valid   (config_valid)
    );

    // status crossing, clk to ring_clk
    assign status_send = {core_config_valid, freeze, order, step_ff, step_fb, cursor, tap_reset_acknowledged,
                          clear_status_acknowledged, symbol_missing, symbol_collision, mse_held};

    twill_ring_crossing #(
        .WIDTH (STATUS_WIDTH)
    ) u_status_crossing (
        .send_clk        (clk),
        .send_reset_n    (rst_n),
        .send_enable     (core_crossing_enable),
        .send_data       (status_send),
        .receive_clk     (ring_clk),
        .receive_reset_n (ring_rst_n),
        .receive_enable  (ring_crossing_enable),
        .receive_data    (status_receive),
        .receive_valid   (status_valid)
    );

    twill_config_core u_config_core (
        .clk                         (clk),
        .reset_n                     (rst_n),
        .period_first                (period_first),
        .tap_reset_done              (tap_reset_done),
        .symbol_missing_event        (symbol_missing_event),
        .symbol_collision_event      (symbol_collision_event),
        .mse_valid                   (mse_valid),
        .mse                         (mse),
        .config_valid                (config_valid),
        .config_ring_config_valid    (config_receive[19]),
        .config_freeze               (config_receive[18]),
        .config_order                (config_receive[17:15]),
        .config_step_ff              (config_receive[14:11]),
        .config_step_fb              (config_receive[10:7]),
        .config_cursor               (config_receive[6:2]),
        .config_tap_reset_request    (config_receive[1]),
        .config_clear_status_request (config_receive[0]),
        .crossing_enable             (core_crossing_enable),
        .core_config_valid           (core_config_valid),
        .freeze                      (freeze),
        .order                       (order),
        .step_ff                     (step_ff),
        .step_fb                     (step_fb),
        .cursor                      (cursor),
        .tap_reset_pending           (tap_reset_pending),
        .tap_reset_acknowledged      (tap_reset_acknowledged),
        .clear_status_acknowledged   (clear_status_acknowledged),
        .symbol_missing              (symbol_missing),
        .symbol_collision            (symbol_collision),
        .mse_held                    (mse_held)
    );

endmodule
