// Register unit 9: addresses, ports, host MAC and the event counters. The
// counters live in a small RAM and are updated by a scan that visits one
// counter per cycle. An event waits for the scan in a pending bit, so it is
// counted exactly while it recurs less often than once per scan. The last
// FAST counters can see an event every few cycles, so they collect up to 31
// events between visits instead.
module mac_registers #(
    parameter [47:0] DEFAULT_MAC          = 48'h02414B000001,
    parameter [31:0] DEFAULT_IP           = 32'hC0A8010A,
    parameter [15:0] DEFAULT_PORT         = 16'd50000,
    parameter [15:0] DEFAULT_REPORT_PORT  = 16'd50001,
    parameter [15:0] DEFAULT_CAPTURE_PORT = 16'd50002,
    parameter        COUNTERS             = 18,
    parameter        FAST                 = 5
) (
    input  wire                clk_sys,
    input  wire                rst_sys,

    input  wire                rg_request,
    input  wire                rg_write,
    input  wire [11:0]         rg_address,
    input  wire [31:0]         rg_write_data,
    output reg                 rg_reply,
    output reg  [31:0]         rg_read_data,

    output reg  [47:0]         our_mac,
    output reg  [31:0]         our_ip,
    output reg  [15:0]         register_port,
    output reg  [31:0]         host_ip,
    output reg  [15:0]         report_port,
    output reg  [15:0]         capture_port,
    output reg                 report_enable,
    output reg                 capture_enable,
    output reg                 host_known,
    output reg  [47:0]         host_mac,

    input  wire                learn,
    input  wire [47:0]         learn_mac,
    input  wire                adc_clock_good,
    input  wire                pps_good,
    input  wire [7:0]          epoch,

    input  wire [COUNTERS-1:0] events
);

    // Events are counted a cycle late, from a register, because they come
    // from the parser and the transmitter through their own logic.
    reg  [COUNTERS-1:0] event_held;
    always @(posedge clk_sys)
        event_held <= rst_sys ? {COUNTERS{1'b0}} : events;

    // counter scan
    reg  [COUNTERS-1:0] pending;
    reg  [4:0]  scan;
    reg  [4:0]  scan_held;
    reg         take;
    reg  [4:0]  amount;
    reg  [4:0]  burst [0:FAST-1];
    reg         clearing;
    reg  [4:0]  clear_address;

    // A counter read takes the RAM's read port a cycle after the request,
    // from a register, so that the request decode does not reach the scan.
    reg         counter_read;
    always @(posedge clk_sys)
        counter_read <= rg_request && !rg_write && rg_address[11:5] == 7'd1 && !rst_sys;
    wire [4:0]  read_address = counter_read ? rg_address[4:0] : scan;
    wire [31:0] counter_value;
    wire        counter_write = clearing || take;
    wire [4:0]  write_address = clearing ? clear_address : scan_held;
    wire [31:0] write_data    = clearing ? 32'd0 : counter_value + {27'd0, amount};
    wire        scan_step     = !clearing && !counter_read;

    mac_ram #(.WIDTH(32), .ADDRESS(5)) u_counters (
        .write_clock(clk_sys), .write_enable(counter_write),
        .write_address(write_address), .write_data(write_data),
        .read_clock(clk_sys), .read_address(read_address), .read_data(counter_value)
    );

    always @(posedge clk_sys)
        if (rst_sys) begin
            pending       <= {COUNTERS{1'b0}};
            scan          <= 5'd0;
            take          <= 1'b0;
            clearing      <= 1'b1;
            clear_address <= 5'd0;
        end else begin
            if (clearing) begin
                clear_address <= clear_address + 5'd1;
                if (clear_address == 5'd31)
                    clearing <= 1'b0;
            end
            take      <= scan_step && pending[scan];
            scan_held <= scan;
            amount    <= scan >= COUNTERS - FAST ? burst[scan - (COUNTERS - FAST)] : 5'd1;
            if (scan_step)
                scan <= scan == COUNTERS - 1 ? 5'd0 : scan + 5'd1;
            pending <= (pending & ~(scan_step ? ({{(COUNTERS-1){1'b0}}, 1'b1} << scan) : {COUNTERS{1'b0}})) | event_held;
        end

    genvar g;
    generate
        for (g = 0; g < FAST; g = g + 1) begin : fast
            always @(posedge clk_sys)
                if (rst_sys)
                    burst[g] <= 5'd0;
                else if (scan_step && scan == COUNTERS - FAST + g)
                    burst[g] <= {4'd0, event_held[COUNTERS - FAST + g]};
                else if (event_held[COUNTERS - FAST + g] && burst[g] != 5'd31)
                    burst[g] <= burst[g] + 5'd1;
        end
    endgenerate

    // Writes are decoded a cycle ahead of the update, which the request
    // fields allow because they hold until the reply.
    reg [7:1] write_select;
    integer   w;
    always @(posedge clk_sys)
        for (w = 1; w < 8; w = w + 1)
            write_select[w] <= rg_request && rg_write && rg_address == w[11:0];

    // configuration
    always @(posedge clk_sys)
        if (rst_sys) begin
            our_mac        <= DEFAULT_MAC;
            our_ip         <= DEFAULT_IP;
            register_port  <= DEFAULT_PORT;
            host_ip        <= 32'd0;
            report_port    <= DEFAULT_REPORT_PORT;
            capture_port   <= DEFAULT_CAPTURE_PORT;
            report_enable  <= 1'b1;
            capture_enable <= 1'b1;
            host_known     <= 1'b0;
            host_mac       <= 48'd0;
        end else begin
            if (learn) begin
                host_known <= 1'b1;
                host_mac   <= learn_mac;
            end
            if (write_select[1]) begin
                report_enable  <= rg_write_data[0];
                capture_enable <= rg_write_data[1];
                if (rg_write_data[8])
                    host_known <= 1'b0;
            end
            if (write_select[2])
                our_mac[47:32] <= rg_write_data[15:0];
            if (write_select[3])
                our_mac[31:0] <= rg_write_data;
            if (write_select[4])
                our_ip <= rg_write_data;
            if (write_select[5])
                register_port <= rg_write_data[15:0];
            if (write_select[6]) begin
                host_ip    <= rg_write_data;
                host_known <= 1'b0;
            end
            if (write_select[7]) begin
                report_port  <= rg_write_data[15:0];
                capture_port <= rg_write_data[31:16];
            end
        end

    // Replies come four cycles after the request, with the read select
    // split over two of them. The request fields hold until the reply.
    reg        request_held, request_late, request_last, counter_held;
    reg [31:0] group [0:2];
    reg [31:0] counter_word;
    always @(posedge clk_sys) begin
        if (rst_sys) begin
            request_held <= 1'b0;
            request_late <= 1'b0;
            request_last <= 1'b0;
            rg_reply     <= 1'b0;
        end else begin
            request_held <= rg_request;
            request_late <= request_held;
            request_last <= request_late;
            rg_reply     <= request_last;
        end
        counter_held <= counter_read;

        if (counter_held)
            counter_word <= rg_address[4:0] < COUNTERS ? counter_value : 32'd0;
        case (rg_address[1:0])
            2'd0: group[0] <= {16'd0, epoch, 5'd0, pps_good, adc_clock_good, host_known};
            2'd1: group[0] <= {30'd0, capture_enable, report_enable};
            2'd2: group[0] <= {16'd0, our_mac[47:32]};
            default: group[0] <= our_mac[31:0];
        endcase
        case (rg_address[1:0])
            2'd0: group[1] <= our_ip;
            2'd1: group[1] <= {16'd0, register_port};
            2'd2: group[1] <= host_ip;
            default: group[1] <= {capture_port, report_port};
        endcase
        case (rg_address[1:0])
            2'd0: group[2] <= {16'd0, host_mac[47:32]};
            2'd1: group[2] <= host_mac[31:0];
            default: group[2] <= 32'd0;
        endcase

        if (rg_address[11:5] == 7'd1)
            rg_read_data <= counter_word;
        else if (rg_address[11:4] != 8'd0 || rg_address[3:2] == 2'd3)
            rg_read_data <= 32'd0;
        else
            rg_read_data <= group[rg_address[3:2]];
    end

endmodule
