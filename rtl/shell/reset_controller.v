// Reset controller and monitors on clk_sys. Each domain's reset request is
// raised at once by power-up, by a register command or, for the ADC-derived
// domains, by a lost ADC clock, and is dropped only when that domain's
// register bridge is idle. The ADC clock counts as back once its PLL lock
// and heartbeat have been good for 1 ms. The epoch advances at every
// assertion of the capture reset, and the boot number is built here.
module reset_controller #(
    parameter integer STABLE_CYCLES   = 125000,
    parameter integer PPS_TIMEOUT     = 137500000,
    parameter integer PHY_RESET_CYCLES = 1250000,
    parameter integer SYS_RESET_DELAY = 8192
) (
    input  wire       clk,
    input  wire       por,

    input  wire       adc_lock,
    input  wire       heartbeat,
    input  wire       pps_event,
    input  wire       frame_good,

    // Register command: domains by bit (adc, dsp, eng, mem, sys, rx)
    input  wire       command,
    input  wire [5:0] command_mask,
    input  wire [15:0] command_length,

    input  wire [5:0] bridge_busy,
    output reg  [5:0] reset_request,
    output reg        endpoint_reset,
    output reg        phy_reset_n,

    output wire       adc_clock_good,
    output reg        pps_good,
    output reg  [7:0] epoch,
    output reg  [31:0] boot_number,
    output reg  [15:0] adc_losses,
    output wire       adc_lock_seen,
    output reg        boot_ready
);

    // Power-up reset, released on clk_sys
    wire por_rst;
    reset_sync por_sync (.clk(clk), .arst(por), .rst(por_rst));

    // ADC clock monitor. The heartbeat toggles every 16 clk_adc cycles, so
    // a 512-cycle window sees 13.1 edges at 51.2 MHz, and 11 to 15 pass.
    wire       lock_level, beat_level;
    reg        beat_last;
    reg  [8:0] window;
    reg  [4:0] edges;
    reg        beat_ok;
    reg  [16:0] stable;
    reg        adc_hold;

    cdc_sync #(.STAGES(3)) lock_sync (.clk(clk), .d(adc_lock), .q(lock_level));
    cdc_sync #(.STAGES(3)) beat_sync (.clk(clk), .d(heartbeat), .q(beat_level));

    assign adc_lock_seen  = lock_level;
    assign adc_clock_good = !adc_hold;

    always @(posedge clk or posedge por_rst)
        if (por_rst) begin
            beat_last  <= 1'b0;
            window     <= 9'd0;
            edges      <= 5'd0;
            beat_ok    <= 1'b0;
            stable     <= 17'd0;
            adc_hold   <= 1'b1;
            adc_losses <= 16'd0;
        end else begin
            beat_last <= beat_level;
            window    <= window + 1'b1;
            if (window == 9'h1ff) begin
                beat_ok <= edges + (beat_level != beat_last) >= 5'd11 &&
                           edges + (beat_level != beat_last) <= 5'd15;
                edges   <= 5'd0;
            end else if (beat_level != beat_last && edges != 5'd31) begin
                edges <= edges + 1'b1;
            end

            if (!lock_level || !beat_ok) begin
                stable   <= 17'd0;
                adc_hold <= 1'b1;
                if (!adc_hold)
                    adc_losses <= adc_losses + 1'b1;
            end else if (stable != STABLE_CYCLES[16:0]) begin
                stable <= stable + 1'b1;
            end else begin
                adc_hold <= 1'b0;
            end
        end

    // PPS monitor
    reg [27:0] since_pps;

    always @(posedge clk or posedge por_rst)
        if (por_rst) begin
            since_pps <= 28'd0;
            pps_good  <= 1'b0;
        end else if (pps_event) begin
            since_pps <= 28'd0;
            pps_good  <= 1'b1;
        end else if (since_pps == PPS_TIMEOUT[27:0]) begin
            pps_good <= 1'b0;
        end else begin
            since_pps <= since_pps + 1'b1;
        end

    // Register-commanded resets. A reset of clk_sys waits SYS_RESET_DELAY
    // cycles so that the write which asked for it is answered first.
    reg  [5:0]  pending_mask;
    reg  [13:0] delay;
    reg  [5:0]  pulse_mask;
    reg  [15:0] pulse_left;

    always @(posedge clk or posedge por_rst)
        if (por_rst) begin
            pending_mask <= 6'd0;
            delay        <= 14'd0;
            pulse_mask   <= 6'd0;
            pulse_left   <= 16'd0;
        end else begin
            if (command) begin
                pending_mask <= command_mask;
                delay        <= command_mask[4] ? SYS_RESET_DELAY[13:0] : 14'd0;
            end else if (pending_mask != 6'd0) begin
                if (delay == 14'd0) begin
                    pulse_mask   <= pending_mask;
                    pulse_left   <= command_length < 16'd16 ? 16'd16 : command_length;
                    pending_mask <= 6'd0;
                end else begin
                    delay <= delay - 1'b1;
                end
            end else if (pulse_left != 16'd0) begin
                pulse_left <= pulse_left - 1'b1;
            end else begin
                pulse_mask <= 6'd0;
            end
        end

    // Reset requests, held while the domain's bridge is busy
    wire [5:0] cause = {6{por_rst}} | pulse_mask | {2'b00, {4{adc_hold}}};

    always @(posedge clk or posedge por_rst)
        if (por_rst)
            reset_request <= 6'h3f;
        else
            reset_request <= cause | (reset_request & bridge_busy);

    always @(posedge clk or posedge por_rst)
        if (por_rst)
            epoch <= 8'd0;
        else if (cause[0] && !reset_request[0])
            epoch <= epoch + 1'b1;

    // PHY reset after configuration, then the boot number: a free-running
    // count captured at the end of the first received frame with a good FCS,
    // and the count of endpoint resets. The PHY's link-up and the first
    // frame's arrival are not tied to any clock here, so the count varies
    // from one power-up to the next.
    reg [20:0] phy_timer;
    reg [19:0] free_count;
    reg [11:0] endpoint_resets;

    always @(posedge clk or posedge por_rst)
        if (por_rst) begin
            phy_timer       <= 21'd0;
            phy_reset_n     <= 1'b0;
            free_count      <= 20'd0;
            boot_ready      <= 1'b0;
            endpoint_resets <= 12'd1;
            boot_number     <= 32'd0;
            endpoint_reset  <= 1'b1;
        end else begin
            free_count <= free_count + 1'b1;
            if (phy_timer != PHY_RESET_CYCLES[20:0])
                phy_timer <= phy_timer + 1'b1;
            else
                phy_reset_n <= 1'b1;

            if (!boot_ready && phy_reset_n && frame_good) begin
                boot_ready  <= 1'b1;
                boot_number <= {free_count, endpoint_resets};
            end

            endpoint_reset <= !boot_ready || reset_request[4];
            if (boot_ready && reset_request[4] && !endpoint_reset) begin
                endpoint_resets       <= endpoint_resets == 12'd4095 ? 12'd1 : endpoint_resets + 1'b1;
                boot_number[11:0]     <= endpoint_resets == 12'd4095 ? 12'd1 : endpoint_resets + 1'b1;
            end
        end

endmodule
