// Testbench stand-in for the interface shell: behavioural clocks, plain capture and
// bridges around the shell's own SRAM subsystem and register endpoint. It lets the
// image run end to end before the shell exists, with no clock loss, PPS monitor or
// domain reset by register.
`timescale 1ns/1ps
module shell (
    input  wire         adc_dco,
    input  wire [11:0]  adc_data,
    output wire         sram_clk,
    output wire [19:0]  sram_address,
    inout  wire [35:0]  sram_data,
    output wire         sram_ce_n,
    output wire         sram_we_n,
    output wire         sram_oe_n,
    output wire         sram_adsc_n,
    input  wire         osc_25mhz,
    input  wire         gps_pps,
    input  wire         rgmii_rxc,
    input  wire         rgmii_rx_ctl,
    input  wire [3:0]   rgmii_rxd,
    output wire         rgmii_txc,
    output wire         rgmii_tx_ctl,
    output wire [3:0]   rgmii_txd,
    output wire         phy_mdc,
    inout  wire         phy_mdio,
    output wire         phy_reset_n,
    output wire         adc_spi_sclk,
    output wire         adc_spi_mosi,
    output wire         adc_spi_cs_n,
    input  wire         adc_spi_miso,
    output wire         fe_spi_sclk,
    output wire         fe_spi_mosi,
    output wire         fe_spi_cs_n,
    output wire [7:0]   fe_control,
    output wire [3:0]   led,
    output wire         flash_cs_n,
    output wire         flash_mosi,
    input  wire         flash_miso,

    output wire         clk_dsp,
    output wire         clk_eng,
    output wire         clk_mem,
    output wire         clk_sys,
    output wire         clk_rx,
    output wire         rst_dsp,
    output wire         rst_eng,
    output wire         rst_mem,
    output wire         rst_sys,
    output wire         rst_rx,
    output wire         smp_valid,
    output wire [11:0]  smp_i,
    output wire [11:0]  smp_q,
    output wire [47:0]  smp_index,
    output wire [7:0]   smp_epoch,
    output wire         pps_strobe,
    output wire [47:0]  pps_index,
    output wire [7:0]   pps_epoch,
    output wire [31:0]  pps_count,
    output wire         adc_clock_good,
    output wire         pps_good,
    output wire [7:0]   epoch,

    input  wire         rw_valid,
    output wire         rw_ready,
    input  wire [35:0]  rw_data,
    input  wire [7:0]   rw_channel,
    input  wire [39:0]  rw_time,
    input  wire [7:0]   rw_epoch,
    input  wire         rw_first,
    input  wire         rw_last,
    output wire         pos_eng_update,
    output wire [39:0]  pos_eng_committed,
    output wire [39:0]  pos_eng_valid_from,
    output wire [7:0]   pos_eng_epoch,
    output wire         pos_mem_update,
    output wire [39:0]  pos_mem_committed,
    output wire [39:0]  pos_mem_valid_from,
    output wire [7:0]   pos_mem_epoch,
    input  wire [7:0]   fq_valid,
    output wire [7:0]   fq_ready,
    input  wire [31:0]  fq_tag,
    input  wire [63:0]  fq_channel,
    input  wire [319:0] fq_time,
    input  wire [63:0]  fq_count,
    output wire [7:0]   fr_valid,
    input  wire [7:0]   fr_ready,
    output wire [31:0]  fr_tag,
    output wire [287:0] fr_data,
    output wire [7:0]   fr_first,
    output wire [7:0]   fr_last,
    output wire [7:0]   fr_stale,
    input  wire         sq_valid,
    output wire         sq_ready,
    input  wire [7:0]   sq_channel,
    input  wire [39:0]  sq_time,
    input  wire [7:0]   sq_count,
    output wire         sr_valid,
    output wire [35:0]  sr_data,
    output wire         sr_first,
    output wire         sr_last,
    output wire         sr_stale,

    input  wire         rq_valid,
    input  wire [7:0]   rq_data,
    input  wire         rq_first,
    input  wire         rq_last,
    input  wire         rq_good,
    input  wire [31:0]  rq_host_ip,
    input  wire [15:0]  rq_host_port,
    output wire         rs_valid,
    input  wire         rs_ready,
    output wire [7:0]   rs_data,
    output wire         rs_first,
    output wire         rs_last,
    output wire [31:0]  rs_host_ip,
    output wire [15:0]  rs_host_port,
    output wire [15:0]  rg_dsp_request,
    output wire         rg_dsp_write,
    output wire [11:0]  rg_dsp_address,
    output wire [31:0]  rg_dsp_write_data,
    input  wire [15:0]  rg_dsp_reply,
    input  wire [511:0] rg_dsp_read_data,
    output wire [15:0]  rg_eng_request,
    output wire         rg_eng_write,
    output wire [11:0]  rg_eng_address,
    output wire [31:0]  rg_eng_write_data,
    input  wire [15:0]  rg_eng_reply,
    input  wire [511:0] rg_eng_read_data,
    output wire [15:0]  rg_mem_request,
    output wire         rg_mem_write,
    output wire [11:0]  rg_mem_address,
    output wire [31:0]  rg_mem_write_data,
    input  wire [15:0]  rg_mem_reply,
    input  wire [511:0] rg_mem_read_data,
    output wire [15:0]  rg_sys_request,
    output wire         rg_sys_write,
    output wire [11:0]  rg_sys_address,
    output wire [31:0]  rg_sys_write_data,
    input  wire [15:0]  rg_sys_reply,
    input  wire [511:0] rg_sys_read_data,
    output wire         gm_rx_dv,
    output wire         gm_rx_er,
    output wire [7:0]   gm_rx_data,
    input  wire         gm_tx_en,
    input  wire         gm_tx_er,
    input  wire [7:0]   gm_tx_data
);

    // Clocks: the DSP clock doubles the DCO edge for edge, the others run free
    reg dsp_q = 1'b0, eng_q = 1'b0, mem_q = 1'b0, sys_q = 1'b0;
    always @(posedge adc_dco) begin
        dsp_q = 1'b1;
        #4.8828 dsp_q = 1'b0;
        #4.8828 dsp_q = 1'b1;
        #4.8828 dsp_q = 1'b0;
    end
    always #6.5104 eng_q = !eng_q;
    always #4.0690 mem_q = !mem_q;
    always #4.0 sys_q = !sys_q;

    assign clk_dsp = dsp_q;
    assign clk_eng = eng_q;
    assign clk_mem = mem_q;
    assign clk_sys = sys_q;
    assign clk_rx  = rgmii_rxc;

    // Power-on resets, one per domain
    reg [7:0] adc_count = 0, dsp_count = 0, eng_count = 0, mem_count = 0, sys_count = 0, rx_count = 0;
    always @(posedge adc_dco) if (adc_count != 8'hff) adc_count <= adc_count + 1;
    always @(posedge clk_dsp) if (dsp_count != 8'hff) dsp_count <= dsp_count + 1;
    always @(posedge clk_eng) if (eng_count != 8'hff) eng_count <= eng_count + 1;
    always @(posedge clk_mem) if (mem_count != 8'hff) mem_count <= mem_count + 1;
    always @(posedge clk_sys) if (sys_count != 8'hff) sys_count <= sys_count + 1;
    always @(posedge clk_rx)  if (rx_count != 8'hff)  rx_count <= rx_count + 1;
    wire rst_adc = adc_count != 8'hff;
    assign rst_dsp = dsp_count != 8'hff;
    assign rst_eng = eng_count != 8'hff;
    assign rst_mem = mem_count != 8'hff;
    assign rst_sys = sys_count != 8'hff;
    assign rst_rx  = rx_count != 8'hff;

    // Capture with the sample index
    wire [11:0] rise, fall;
    genvar b;
    generate
        for (b = 0; b < 12; b = b + 1) begin : adc_pin
            IDDRX1F capture (.D(adc_data[b]), .SCLK(adc_dco), .RST(1'b0), .Q0(rise[b]), .Q1(fall[b]));
        end
    endgenerate
    // The index starts with the first sample the FIFO takes, so the channelizer sees index 0
    reg [47:0] index = 48'd0;
    wire       sample_ready;
    always @(posedge adc_dco)
        if (!rst_adc && sample_ready)
            index <= index + 48'd1;

    cdc_fifo #(.WIDTH(72), .DEPTH_LOG2(4)) samples (
        .wr_clk(adc_dco), .wr_rst(rst_adc), .wr_valid(!rst_adc), .wr_ready(sample_ready),
        .wr_data({rise, fall, index}),
        .rd_clk(clk_dsp), .rd_rst(rst_dsp), .rd_valid(smp_valid), .rd_ready(1'b1),
        .rd_data({smp_i, smp_q, smp_index}));
    assign smp_epoch = 8'd0;

    // PPS latch
    reg [2:0]  pps_sync = 3'd0;
    reg [31:0] pulses = 32'd0;
    reg [47:0] latched = 48'd0;
    reg        latch_valid = 1'b0;
    always @(posedge adc_dco) begin
        pps_sync <= {pps_sync[1:0], gps_pps};
        latch_valid <= 1'b0;
        if (!rst_adc && pps_sync[1] && !pps_sync[2]) begin
            latched <= index;
            pulses <= pulses + 32'd1;
            latch_valid <= 1'b1;
        end
    end
    cdc_handshake #(.WIDTH(80)) pps_cross (
        .src_clk(adc_dco), .src_rst(rst_adc), .src_valid(latch_valid), .src_ready(), .src_data({latched, pulses}),
        .dst_clk(clk_sys), .dst_rst(rst_sys), .dst_valid(pps_strobe), .dst_ready(1'b1),
        .dst_data({pps_index, pps_count}));
    assign pps_epoch = 8'd0;
    assign adc_clock_good = 1'b1;
    assign pps_good = 1'b1;
    assign epoch = 8'd0;

    // SRAM
    wire        mem_request, mem_reply;
    wire        mem_write;
    wire [11:0] mem_address;
    wire [31:0] mem_write_data, mem_read_data;
    sram_subsystem memory (
        .clk_dsp(clk_dsp), .rst_dsp(rst_dsp), .clk_eng(clk_eng), .rst_eng(rst_eng), .clk_mem(clk_mem), .rst_mem(rst_mem),
        .rw_valid(rw_valid), .rw_ready(rw_ready), .rw_data(rw_data), .rw_channel(rw_channel), .rw_time(rw_time),
        .rw_epoch(rw_epoch), .rw_first(rw_first), .rw_last(rw_last),
        .pos_eng_update(pos_eng_update), .pos_eng_committed(pos_eng_committed),
        .pos_eng_valid_from(pos_eng_valid_from), .pos_eng_epoch(pos_eng_epoch),
        .pos_mem_update(pos_mem_update), .pos_mem_committed(pos_mem_committed),
        .pos_mem_valid_from(pos_mem_valid_from), .pos_mem_epoch(pos_mem_epoch),
        .fq_valid(fq_valid), .fq_ready(fq_ready), .fq_tag(fq_tag), .fq_channel(fq_channel), .fq_time(fq_time),
        .fq_count(fq_count), .fr_valid(fr_valid), .fr_ready(fr_ready), .fr_tag(fr_tag), .fr_data(fr_data),
        .fr_first(fr_first), .fr_last(fr_last), .fr_stale(fr_stale),
        .sq_valid(sq_valid), .sq_ready(sq_ready), .sq_channel(sq_channel), .sq_time(sq_time), .sq_count(sq_count),
        .sr_valid(sr_valid), .sr_data(sr_data), .sr_first(sr_first), .sr_last(sr_last), .sr_stale(sr_stale),
        .rg_request(mem_request), .rg_write(mem_write), .rg_address(mem_address), .rg_write_data(mem_write_data),
        .rg_reply(mem_reply), .rg_read_data(mem_read_data),
        .sram_clk(sram_clk), .sram_address(sram_address), .sram_data(sram_data), .sram_ce_n(sram_ce_n),
        .sram_we_n(sram_we_n), .sram_oe_n(sram_oe_n), .sram_adsc_n(sram_adsc_n));

    // Register endpoint and one bridge per domain
    wire        bus_request, bus_write;
    wire [15:0] bus_address;
    wire [31:0] bus_write_data;
    wire [3:0]  unit = bus_address[15:12];
    wire [3:0]  domain_reply, domain_error;
    wire [127:0] domain_read;
    wire [3:0]  domain_hit = {unit == 4'd9, unit == 4'd3 || unit == 4'd14,
                              unit == 4'd4 || (unit >= 4'd5 && unit <= 4'd8) || (unit >= 4'd10 && unit <= 4'd13),
                              unit == 4'd1 || unit == 4'd2};
    reg         local_reply = 1'b0;
    always @(posedge clk_sys) local_reply <= bus_request && (unit == 4'd0 || unit == 4'd15);

    reg_endpoint endpoint (
        .clk(clk_sys), .rst(rst_sys),
        .rq_valid(rq_valid), .rq_data(rq_data), .rq_first(rq_first), .rq_last(rq_last), .rq_good(rq_good),
        .rq_host_ip(rq_host_ip), .rq_host_port(rq_host_port),
        .rs_valid(rs_valid), .rs_ready(rs_ready), .rs_data(rs_data), .rs_first(rs_first), .rs_last(rs_last),
        .rs_host_ip(rs_host_ip), .rs_host_port(rs_host_port),
        .bus_request(bus_request), .bus_write(bus_write), .bus_address(bus_address), .bus_write_data(bus_write_data),
        .bus_reply(|domain_reply || local_reply), .bus_error(|domain_error || (local_reply && unit == 4'd15)),
        .bus_read_data(domain_read[31:0] | domain_read[63:32] | domain_read[95:64] | domain_read[127:96]),
        .boot_number(32'h5a5a5001));

    wire [15:0] mem_requests;
    standin_bridge dsp_bridge (
        .clk_sys(clk_sys), .rst_sys(rst_sys), .request(bus_request && domain_hit[0]), .write(bus_write),
        .address(bus_address), .write_data(bus_write_data), .reply(domain_reply[0]), .error(domain_error[0]),
        .read_data(domain_read[31:0]),
        .clk(clk_dsp), .rst(rst_dsp), .rg_request(rg_dsp_request), .rg_write(rg_dsp_write),
        .rg_address(rg_dsp_address), .rg_write_data(rg_dsp_write_data), .rg_reply(rg_dsp_reply),
        .rg_read_data(rg_dsp_read_data));
    standin_bridge eng_bridge (
        .clk_sys(clk_sys), .rst_sys(rst_sys), .request(bus_request && domain_hit[1]), .write(bus_write),
        .address(bus_address), .write_data(bus_write_data), .reply(domain_reply[1]), .error(domain_error[1]),
        .read_data(domain_read[63:32]),
        .clk(clk_eng), .rst(rst_eng), .rg_request(rg_eng_request), .rg_write(rg_eng_write),
        .rg_address(rg_eng_address), .rg_write_data(rg_eng_write_data), .rg_reply(rg_eng_reply),
        .rg_read_data(rg_eng_read_data));
    standin_bridge mem_bridge (
        .clk_sys(clk_sys), .rst_sys(rst_sys), .request(bus_request && domain_hit[2]), .write(bus_write),
        .address(bus_address), .write_data(bus_write_data), .reply(domain_reply[2]), .error(domain_error[2]),
        .read_data(domain_read[95:64]),
        .clk(clk_mem), .rst(rst_mem), .rg_request(mem_requests), .rg_write(mem_write),
        .rg_address(mem_address), .rg_write_data(mem_write_data),
        .rg_reply(rg_mem_reply | {12'd0, mem_reply, 3'd0}),
        .rg_read_data(rg_mem_read_data | {416'd0, mem_read_data, 96'd0}));
    assign mem_request = mem_requests[3];
    assign rg_mem_request = mem_requests & ~16'h0008;
    assign rg_mem_write = mem_write;
    assign rg_mem_address = mem_address;
    assign rg_mem_write_data = mem_write_data;
    standin_bridge sys_bridge (
        .clk_sys(clk_sys), .rst_sys(rst_sys), .request(bus_request && domain_hit[3]), .write(bus_write),
        .address(bus_address), .write_data(bus_write_data), .reply(domain_reply[3]), .error(domain_error[3]),
        .read_data(domain_read[127:96]),
        .clk(clk_sys), .rst(rst_sys), .rg_request(rg_sys_request), .rg_write(rg_sys_write),
        .rg_address(rg_sys_address), .rg_write_data(rg_sys_write_data), .rg_reply(rg_sys_reply),
        .rg_read_data(rg_sys_read_data));

    // RGMII cells
    wire [3:0] rx_low, rx_high;
    wire       rx_ctl_rise, rx_ctl_fall;
    generate
        for (b = 0; b < 4; b = b + 1) begin : rx_pin
            IDDRX1F capture (.D(rgmii_rxd[b]), .SCLK(rgmii_rxc), .RST(1'b0), .Q0(rx_low[b]), .Q1(rx_high[b]));
            ODDRX1F drive (.SCLK(clk_sys), .RST(1'b0), .D0(gm_tx_data[b]), .D1(gm_tx_data[b + 4]), .Q(rgmii_txd[b]));
        end
    endgenerate
    IDDRX1F capture_control (.D(rgmii_rx_ctl), .SCLK(rgmii_rxc), .RST(1'b0), .Q0(rx_ctl_rise), .Q1(rx_ctl_fall));
    assign gm_rx_dv = rx_ctl_rise;
    assign gm_rx_er = rx_ctl_rise ^ rx_ctl_fall;
    assign gm_rx_data = {rx_high, rx_low};
    ODDRX1F drive_control (.SCLK(clk_sys), .RST(1'b0), .D0(gm_tx_en), .D1(gm_tx_en ^ gm_tx_er), .Q(rgmii_tx_ctl));
    ODDRX1F drive_clock (.SCLK(clk_sys), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(rgmii_txc));

    assign phy_mdc = 1'b0;
    assign phy_mdio = 1'bz;
    assign phy_reset_n = !rst_sys;
    assign adc_spi_sclk = 1'b0;
    assign adc_spi_mosi = 1'b0;
    assign adc_spi_cs_n = 1'b1;
    assign fe_spi_sclk = 1'b0;
    assign fe_spi_mosi = 1'b0;
    assign fe_spi_cs_n = 1'b1;
    assign fe_control = 8'd0;
    assign led = 4'd0;
    assign flash_cs_n = 1'b1;
    assign flash_mosi = 1'b0;

endmodule

// Register access carried to one domain and back, with a 2 us timeout
module standin_bridge (
    input  wire         clk_sys,
    input  wire         rst_sys,
    input  wire         request,
    input  wire         write,
    input  wire [15:0]  address,
    input  wire [31:0]  write_data,
    output reg          reply,
    output reg          error,
    output reg  [31:0]  read_data,

    input  wire         clk,
    input  wire         rst,
    output reg  [15:0]  rg_request,
    output reg          rg_write,
    output reg  [11:0]  rg_address,
    output reg  [31:0]  rg_write_data,
    input  wire [15:0]  rg_reply,
    input  wire [511:0] rg_read_data
);

    reg  [7:0]  timer = 8'd0;
    reg         open = 1'b0;
    wire        far_valid, back_valid;
    wire [48:0] far_data;
    wire [31:0] back_data;
    reg         back_send = 1'b0;
    reg  [31:0] back_word = 32'd0;
    reg  [3:0]  far_unit = 4'd0;
    reg         far_open = 1'b0;

    cdc_handshake #(.WIDTH(49)) forward (
        .src_clk(clk_sys), .src_rst(rst_sys), .src_valid(request), .src_ready(),
        .src_data({write, address, write_data}),
        .dst_clk(clk), .dst_rst(rst), .dst_valid(far_valid), .dst_ready(1'b1), .dst_data(far_data));
    cdc_handshake #(.WIDTH(32)) backward (
        .src_clk(clk), .src_rst(rst), .src_valid(back_send), .src_ready(), .src_data(back_word),
        .dst_clk(clk_sys), .dst_rst(rst_sys), .dst_valid(back_valid), .dst_ready(1'b1), .dst_data(back_data));

    always @(posedge clk) begin
        rg_request <= 16'd0;
        back_send <= 1'b0;
        if (far_valid) begin
            far_unit <= far_data[47:44];
            far_open <= 1'b1;
            rg_write <= far_data[48];
            rg_address <= far_data[43:32];
            rg_write_data <= far_data[31:0];
            rg_request <= 16'd1 << far_data[47:44];
        end else if (far_open && rg_reply[far_unit]) begin
            far_open <= 1'b0;
            back_word <= rg_read_data[32 * far_unit +: 32];
            back_send <= 1'b1;
        end
    end

    always @(posedge clk_sys) begin
        reply <= 1'b0;
        error <= 1'b0;
        read_data <= 32'd0;
        if (request) begin
            open <= 1'b1;
            timer <= 8'd250;
        end else if (open && back_valid) begin
            open <= 1'b0;
            reply <= 1'b1;
            read_data <= back_data;
        end else if (open && timer == 8'd0) begin
            open <= 1'b0;
            reply <= 1'b1;
            error <= 1'b1;
        end else if (open) begin
            timer <= timer - 8'd1;
        end
    end

endmodule
