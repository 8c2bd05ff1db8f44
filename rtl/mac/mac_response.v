// Register responses from the endpoint, held whole until the transmitter
// has sent them
module mac_response (
    input  wire        clk_sys,
    input  wire        rst_sys,

    input  wire        rs_valid,
    output wire        rs_ready,
    input  wire [7:0]  rs_data,
    input  wire        rs_first,
    input  wire        rs_last,
    input  wire [31:0] rs_host_ip,
    input  wire [15:0] rs_host_port,

    input  wire        requester_known,
    input  wire [31:0] requester_ip,

    output reg         pending,
    output reg  [10:0] length,
    output reg  [15:0] destination_port,
    input  wire        done,
    input  wire [10:0] read_address,
    output wire [7:0]  read_data,

    output reg         event_dropped
);

    localparam [10:0] LIMIT = 11'd1472;

    reg        open;
    reg [31:0] destination_ip;
    reg        closing, checked, matched;
    reg        too_long;
    reg [10:0] count;

    wire take = rs_valid && rs_ready;
    assign rs_ready = !rst_sys && !pending && !closing;

    mac_ram #(.WIDTH(8), .ADDRESS(11)) u_buffer (
        .write_clock(clk_sys), .write_enable(take && (rs_first || open)),
        .write_address(rs_first ? 11'd0 : count), .write_data(rs_data),
        .read_clock(clk_sys), .read_address(read_address), .read_data(read_data)
    );

    always @(posedge clk_sys) begin
        event_dropped <= 1'b0;
        if (rst_sys) begin
            pending  <= 1'b0;
            open     <= 1'b0;
            closing  <= 1'b0;
            checked  <= 1'b0;
            too_long <= 1'b0;
            count    <= 11'd0;
        end else begin
            if (done)
                pending <= 1'b0;

            // A response longer than one UDP payload is discarded whole.
            if (take && (rs_first || open)) begin
                if (rs_first) begin
                    destination_ip   <= rs_host_ip;
                    destination_port <= rs_host_port;
                    too_long         <= 1'b0;
                end
                count <= (rs_first ? 11'd0 : count) + 11'd1;
                if (!rs_first && count == LIMIT)
                    too_long <= 1'b1;
                open <= !rs_last;

                if (rs_last) begin
                    length  <= rs_first ? 11'd1 : count + 11'd1;
                    closing <= 1'b1;
                end
            end

            // The reply goes to the MAC of the last requester, so its IP
            // must match. The compare is registered in the first cycle.
            matched <= requester_known && destination_ip == requester_ip;
            if (closing) begin
                checked <= 1'b1;
                if (checked) begin
                    closing <= 1'b0;
                    checked <= 1'b0;
                    if (!too_long && matched)
                        pending <= 1'b1;
                    else
                        event_dropped <= 1'b1;
                end
            end
        end
    end

endmodule
