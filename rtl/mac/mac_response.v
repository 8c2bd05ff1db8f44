// Register responses from the endpoint, held whole until the transmitter
// has sent them, and the table of requesters that gives each response its
// MAC. Every delivered request enters the table with its source IP and MAC,
// and a response goes to the MAC of the newest entry with its rs_host_ip.
// A response to an IP that is not among the last sixteen requesters is
// dropped.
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

    input  wire        requester_write,
    input  wire [31:0] requester_ip,
    input  wire [47:0] requester_mac,

    output reg         pending,
    output reg  [10:0] length,
    output reg  [31:0] destination_ip,
    output reg  [15:0] destination_port,
    output reg  [47:0] destination_mac,
    input  wire        done,
    input  wire [10:0] read_address,
    output wire [7:0]  read_data,

    output reg         event_dropped
);

    localparam [10:0] LIMIT = 11'd1472;

    reg        open;
    reg        accepting;
    reg        closing;
    reg        too_long;
    reg [10:0] count;

    // Ready is a register, so the endpoint's valid sees no logic behind it.
    wire take  = rs_valid && accepting;
    wire store = take && (rs_first || open);
    assign rs_ready = !rst_sys && accepting;

    ram_sdp_outreg #(.WIDTH(8), .DEPTH_LOG2(11)) u_buffer (
        .wr_clk(clk_sys), .wr_enable(store),
        .wr_address(rs_first ? 11'd0 : count), .wr_data(rs_data),
        .rd_clk(clk_sys), .rd_enable(1'b1), .rd_output_enable(1'b1),
        .rd_address(read_address), .rd_data(read_data)
    );

    // Requester table, sixteen entries in LUT RAM written in turn. A lookup
    // reads from the newest entry back, one per cycle, and stops at the
    // first whose IP matches. IP and MAC are read together, so a write into
    // the entry under the search never pairs one host's IP with another's
    // MAC.
    reg  [31:0] table_ip  [0:15];
    reg  [47:0] table_mac [0:15];
    reg  [3:0]  replace;
    reg  [4:0]  filled;

    always @(posedge clk_sys)
        if (requester_write) begin
            table_ip[replace]  <= requester_ip;
            table_mac[replace] <= requester_mac;
        end

    always @(posedge clk_sys)
        if (rst_sys) begin
            replace <= 4'd0;
            filled  <= 5'd0;
        end else if (requester_write) begin
            replace <= replace + 4'd1;
            if (!filled[4])
                filled <= filled + 5'd1;
        end

    reg         searching, loaded, match;
    reg  [3:0]  search_index;
    reg  [4:0]  search_left;
    reg  [31:0] entry_ip;
    reg  [47:0] entry_mac;

    // response buffer
    always @(posedge clk_sys) begin
        event_dropped <= 1'b0;
        if (rst_sys) begin
            pending   <= 1'b0;
            open      <= 1'b0;
            accepting <= 1'b1;
            closing   <= 1'b0;
            searching <= 1'b0;
            too_long  <= 1'b0;
            count     <= 11'd0;
        end else begin
            if (done) begin
                pending   <= 1'b0;
                accepting <= 1'b1;
            end

            // A response longer than one UDP payload is discarded whole.
            if (store) begin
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
                    length    <= rs_first ? 11'd1 : count + 11'd1;
                    closing   <= 1'b1;
                    accepting <= 1'b0;
                end
            end

            // search
            if (closing) begin
                closing      <= 1'b0;
                searching    <= 1'b1;
                loaded       <= 1'b0;
                match        <= 1'b0;
                search_index <= replace - 4'd1;
                search_left  <= filled;
            end
            if (searching) begin
                loaded <= search_left != 5'd0;
                if (search_left != 5'd0) begin
                    entry_ip     <= table_ip[search_index];
                    entry_mac    <= table_mac[search_index];
                    search_index <= search_index - 4'd1;
                    search_left  <= search_left - 5'd1;
                end
                match <= loaded && entry_ip == destination_ip;
                if (!match)
                    destination_mac <= entry_mac;

                if (match || (!loaded && search_left == 5'd0)) begin
                    searching <= 1'b0;
                    if (!too_long && match)
                        pending <= 1'b1;
                    else begin
                        event_dropped <= 1'b1;
                        accepting     <= 1'b1;
                    end
                end
            end
        end
    end

endmodule
