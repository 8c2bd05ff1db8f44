// Shell registers (unit 0) on clk_sys, with the SPI, MDIO and flash engines
module shell_registers #(
    parameter [4:0]  PHY_ADDRESS  = 5'd0,
    parameter [19:0] LINK_POLL    = 20'd125000
) (
    input  wire        clk,
    input  wire        rst,

    input  wire        request,
    input  wire        write,
    input  wire [11:0] address,
    input  wire [31:0] write_data,
    output reg         reply,
    output reg  [31:0] read_data,

    // Reset controller and monitors
    output reg         reset_command,
    output wire [5:0]  reset_mask,
    output reg  [15:0] reset_length,
    input  wire [5:0]  reset_state,
    input  wire        adc_clock_good,
    input  wire        adc_lock,
    input  wire        pps_good,
    input  wire [7:0]  epoch,
    input  wire [15:0] adc_losses,
    input  wire [31:0] boot_number,
    input  wire [87:0] pps_latch,
    output reg         link_up,

    // Pins
    output wire [3:0]  led,
    output reg  [7:0]  fe_control,
    output reg         phy_reset_request,
    output wire        adc_spi_sclk,
    output wire        adc_spi_mosi,
    output wire        adc_spi_cs_n,
    input  wire        adc_spi_miso,
    output wire        fe_spi_sclk,
    output wire        fe_spi_mosi,
    output wire        fe_spi_cs_n,
    output wire        phy_mdc,
    output wire        phy_mdio_out,
    output wire        phy_mdio_drive,
    input  wire        phy_mdio_in,
    output wire        flash_clock,
    output wire        flash_cs_n,
    output wire        flash_mosi,
    input  wire        flash_miso
);

    localparam [31:0] IDENTITY = 32'h5348454c;

    wire unused = &{1'b0, address_q[1:0], adc_spi_rx[31:24]};

    // The access is registered once, so its decode starts from flip-flops
    reg        request_q, write_q;
    reg [11:0] address_q;
    reg [31:0] data_q;

    always @(posedge clk or posedge rst)
        if (rst) begin
            request_q <= 1'b0;
            write_q   <= 1'b0;
            address_q <= 12'd0;
            data_q    <= 32'd0;
        end else begin
            request_q <= request;
            write_q   <= write;
            address_q <= address;
            data_q    <= write_data;
        end

    wire [9:0]  word    = address_q[11:2];
    wire        writes  = request_q && write_q;
    wire [31:0] wdata   = data_q;

    reg  [3:0] led_register;
    reg  [5:0] adc_spi_bits;
    reg  [5:0] fe_spi_bits;

    assign reset_mask = wdata[5:0];
    assign led = {led_register[3:2], led_register[1] | pps_good, led_register[0] | adc_clock_good};

    // Engines
    wire        adc_spi_busy, fe_spi_busy, mdio_busy, flash_busy, flash_refused, flash_open;
    wire [31:0] adc_spi_rx, flash_rx;
    wire [15:0] mdio_rx;
    reg         poll_start;

    /* verilator lint_off PINCONNECTEMPTY */
    spi_master #(.HALF_PERIOD(8)) adc_spi (
        .clk(clk), .rst(rst), .start(writes && word == 10'd12), .bits(adc_spi_bits), .hold(1'b0),
        .release_cs(1'b0), .tx(wdata), .busy(adc_spi_busy), .rx(adc_spi_rx),
        .sclk(adc_spi_sclk), .mosi(adc_spi_mosi), .cs_n(adc_spi_cs_n), .miso(adc_spi_miso));

    spi_master #(.HALF_PERIOD(8)) fe_spi (
        .clk(clk), .rst(rst), .start(writes && word == 10'd13), .bits(fe_spi_bits), .hold(1'b0),
        .release_cs(1'b0), .tx(wdata), .busy(fe_spi_busy), .rx(),
        .sclk(fe_spi_sclk), .mosi(fe_spi_mosi), .cs_n(fe_spi_cs_n), .miso(1'b0));
    /* verilator lint_on PINCONNECTEMPTY */

    wire mdio_host = writes && word == 10'd16;

    mdio_master mdio (
        .clk(clk), .rst(rst), .start(mdio_host || poll_start),
        .read(poll_start || wdata[28]), .phy(poll_start ? PHY_ADDRESS : wdata[25:21]),
        .register(poll_start ? 5'd1 : wdata[20:16]), .write_data(wdata[15:0]),
        .busy(mdio_busy), .read_data(mdio_rx),
        .mdc(phy_mdc), .mdio_out(phy_mdio_out), .mdio_drive(phy_mdio_drive), .mdio_in(phy_mdio_in));

    flash_access flash (
        .clk(clk), .rst(rst),
        .command(writes && (word == 10'd20 || word == 10'd21)), .with_address(word == 10'd20),
        .command_word(word == 10'd20 ? wdata : {wdata[7:0], 24'd0}),
        .data(writes && (word == 10'd22 || word == 10'd23)),
        .data_bytes(word == 10'd22 ? 3'd1 : 3'd4), .data_word(wdata),
        .release_cs(writes && word == 10'd24), .clear(writes && word == 10'd25),
        .busy(flash_busy), .refused(flash_refused), .open(flash_open), .received(flash_rx),
        .flash_clock(flash_clock), .flash_cs_n(flash_cs_n), .flash_mosi(flash_mosi), .flash_miso(flash_miso));

    // Link poll for the boot number: BMSR bit 2, read every millisecond
    // until the first link up, while the host cannot yet reach MDIO.
    reg [19:0] poll_timer;
    reg        polling;

    always @(posedge clk or posedge rst)
        if (rst) begin
            poll_timer <= 20'd0;
            poll_start <= 1'b0;
            polling    <= 1'b0;
            link_up    <= 1'b0;
        end else begin
            poll_start <= 1'b0;
            if (!link_up) begin
                poll_timer <= poll_timer + 1'b1;
                if (poll_timer == LINK_POLL && !mdio_busy) begin
                    poll_timer <= 20'd0;
                    poll_start <= 1'b1;
                    polling    <= 1'b1;
                end
                if (polling && !mdio_busy && !poll_start) begin
                    polling <= 1'b0;
                    link_up <= mdio_rx[2];
                end
            end
        end

    // Register file
    always @(posedge clk or posedge rst)
        if (rst) begin
            reply             <= 1'b0;
            read_data         <= 32'd0;
            reset_command     <= 1'b0;
            reset_length      <= 16'd64;
            led_register      <= 4'd0;
            fe_control        <= 8'd0;
            phy_reset_request <= 1'b0;
            adc_spi_bits      <= 6'd24;
            fe_spi_bits       <= 6'd32;
        end else begin
            reply         <= request_q;
            reset_command <= writes && word == 10'd2;
            if (writes)
                case (word)
                    10'd3:  reset_length      <= wdata[15:0];
                    10'd9:  led_register      <= wdata[3:0];
                    10'd10: fe_control        <= wdata[7:0];
                    10'd11: phy_reset_request <= wdata[0];
                    10'd14: adc_spi_bits      <= wdata[5:0];
                    10'd15: fe_spi_bits       <= wdata[5:0];
                    default: ;
                endcase

            read_data <= 32'd0;
            if (request_q && !write_q)
                case (word)
                    10'd0:  read_data <= IDENTITY;
                    10'd1:  read_data <= {10'd0, reset_state, epoch, 4'd0, link_up, adc_lock, pps_good, adc_clock_good};
                    10'd3:  read_data <= {16'd0, reset_length};
                    10'd4:  read_data <= {16'd0, adc_losses};
                    10'd5:  read_data <= pps_latch[79:48];
                    10'd6:  read_data <= pps_latch[31:0];
                    10'd7:  read_data <= {8'd0, pps_latch[87:80], pps_latch[47:32]};
                    10'd8:  read_data <= boot_number;
                    10'd9:  read_data <= {28'd0, led_register};
                    10'd10: read_data <= {24'd0, fe_control};
                    10'd11: read_data <= {31'd0, phy_reset_request};
                    10'd12: read_data <= {adc_spi_busy, 7'd0, adc_spi_rx[23:0]};
                    10'd13: read_data <= {fe_spi_busy, 31'd0};
                    10'd14: read_data <= {26'd0, adc_spi_bits};
                    10'd15: read_data <= {26'd0, fe_spi_bits};
                    10'd16: read_data <= {mdio_busy || polling, 15'd0, mdio_rx};
                    10'd22: read_data <= {24'd0, flash_rx[7:0]};
                    10'd23: read_data <= flash_rx;
                    10'd25: read_data <= {29'd0, flash_open, flash_refused, flash_busy};
                    default: ;
                endcase
        end

endmodule
