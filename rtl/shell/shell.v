// Interface shell shared by both images
module shell (
    // ADC
    input  wire         adc_dco,
    input  wire [11:0]  adc_data,

    // SRAM
    output wire         sram_clk,
    output wire [19:0]  sram_address,
    inout  wire [35:0]  sram_data,
    output wire         sram_ce_n,
    output wire         sram_we_n,
    output wire         sram_oe_n,
    output wire         sram_adsc_n,

    // Top banks
    input  wire         osc_25mhz,
    input  wire         gps_pps,
    output wire         rgmii_txc,
    output wire         rgmii_tx_ctl,
    output wire [3:0]   rgmii_txd,
    input  wire         rgmii_rxc,
    input  wire         rgmii_rx_ctl,
    input  wire [3:0]   rgmii_rxd,
    output wire         phy_mdc,
    inout  wire         phy_mdio,
    output wire         phy_reset_n,
    output wire         adc_spi_sclk,
    output wire         adc_spi_mosi,
    input  wire         adc_spi_miso,
    output wire         adc_spi_cs_n,
    output wire         fe_spi_sclk,
    output wire         fe_spi_mosi,
    output wire         fe_spi_cs_n,
    output wire [7:0]   fe_control,
    output wire [3:0]   led,

    // Configuration flash
    output wire         flash_cs_n,
    output wire         flash_mosi,
    input  wire         flash_miso,

    // Clocks and resets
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

    // Samples (clk_dsp)
    output wire         smp_valid,
    output wire [11:0]  smp_i,
    output wire [11:0]  smp_q,
    output wire [47:0]  smp_index,
    output wire [7:0]   smp_epoch,

    // PPS and monitors (clk_sys)
    output reg          pps_strobe,
    output reg  [47:0]  pps_index,
    output reg  [7:0]   pps_epoch,
    output reg  [31:0]  pps_count,
    output wire         adc_clock_good,
    output wire         pps_good,
    output wire [7:0]   epoch,

    // Ring words (clk_dsp)
    input  wire         rw_valid,
    output wire         rw_ready,
    input  wire [35:0]  rw_data,
    input  wire [7:0]   rw_channel,
    input  wire [39:0]  rw_time,
    input  wire [7:0]   rw_epoch,
    input  wire         rw_first,
    input  wire         rw_last,

    // Ring positions
    output wire         pos_eng_update,
    output wire [39:0]  pos_eng_committed,
    output wire [39:0]  pos_eng_valid_from,
    output wire [7:0]   pos_eng_epoch,
    output wire         pos_mem_update,
    output wire [39:0]  pos_mem_committed,
    output wire [39:0]  pos_mem_valid_from,
    output wire [7:0]   pos_mem_epoch,

    // Fetches (clk_eng)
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

    // Snapshots (clk_mem)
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

    // Register packets (clk_sys)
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

    // Register buses by unit number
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

    // Ethernet
    output wire         gm_rx_dv,
    output wire         gm_rx_er,
    output wire [7:0]   gm_rx_data,
    input  wire         gm_tx_en,
    input  wire         gm_tx_er,
    input  wire [7:0]   gm_tx_data
);

    // Clocks
    wire clk_adc, clk_sys_90, adc_locked, sys_locked;

    pll_adc adc_pll (.dco(adc_dco), .clk_dsp(clk_dsp), .clk_adc(clk_adc), .clk_eng(clk_eng),
                     .clk_mem(clk_mem), .locked(adc_locked));
    pll_sys sys_pll (.osc(osc_25mhz), .clk_sys(clk_sys), .clk_sys_90(clk_sys_90), .locked(sys_locked));

    assign clk_rx = rgmii_rxc;

    // Reset controller and domain resets (adc, dsp, eng, mem, sys, rx)
    wire [5:0]  reset_request, bridge_busy, far_reset_seen;
    wire        endpoint_reset, controller_phy_reset_n, heartbeat, frame_good, boot_ready, adc_lock_seen;
    wire [31:0] boot_number;
    wire [15:0] adc_losses;
    wire        reset_command;
    wire [5:0]  reset_mask;
    wire [15:0] reset_length;
    wire        rst_adc;

    reset_controller controller (
        .clk(clk_sys), .por(!sys_locked), .adc_lock(adc_locked), .heartbeat(heartbeat),
        .pps_event(pps_strobe), .frame_good(frame_good),
        .command(reset_command), .command_mask(reset_mask), .command_length(reset_length),
        .bridge_busy(bridge_busy), .reset_request(reset_request), .endpoint_reset(endpoint_reset),
        .phy_reset_n(controller_phy_reset_n), .adc_clock_good(adc_clock_good), .pps_good(pps_good),
        .epoch(epoch), .boot_number(boot_number), .adc_losses(adc_losses), .adc_lock_seen(adc_lock_seen),
        .boot_ready(boot_ready));

    reset_sync adc_reset (.clk(clk_adc), .arst(reset_request[0]), .rst(rst_adc));
    reset_sync dsp_reset (.clk(clk_dsp), .arst(reset_request[1]), .rst(rst_dsp));
    reset_sync eng_reset (.clk(clk_eng), .arst(reset_request[2]), .rst(rst_eng));
    reset_sync mem_reset (.clk(clk_mem), .arst(reset_request[3]), .rst(rst_mem));
    reset_sync sys_reset (.clk(clk_sys), .arst(reset_request[4]), .rst(rst_sys));
    reset_sync rx_reset  (.clk(clk_rx),  .arst(reset_request[5]), .rst(rst_rx));

    // A domain counts as in reset from the request until its own reset has
    // been seen released here.
    cdc_sync #(.WIDTH(6), .STAGES(2)) far_resets (.clk(clk_sys),
        .d({rst_rx, rst_sys, rst_mem, rst_eng, rst_dsp, rst_adc}), .q(far_reset_seen));

    // ADC capture
    wire [11:0] sample_i, sample_q;
    wire        capture_valid, sample_valid, capture_pps_valid, capture_pps_ready;
    wire [35:0] capture_word, sample_word;
    wire [87:0] capture_pps_latch;

    adc_io adc_pins (.clk_adc(clk_adc), .adc_data(adc_data), .sample_i(sample_i), .sample_q(sample_q));

    adc_capture capture (
        .clk(clk_adc), .rst(rst_adc), .sample_i(sample_i), .sample_q(sample_q), .epoch_sys(epoch),
        .pps_pin(gps_pps), .fifo_valid(capture_valid), .fifo_word(capture_word),
        .pps_valid(capture_pps_valid), .pps_ready(capture_pps_ready), .pps_latch(capture_pps_latch),
        .heartbeat(heartbeat));

    /* verilator lint_off PINCONNECTEMPTY */
    cdc_fifo #(.WIDTH(36), .DEPTH_LOG2(9)) sample_fifo (
        .wr_clk(clk_adc), .wr_rst(rst_adc), .wr_valid(capture_valid), .wr_ready(), .wr_data(capture_word),
        .rd_clk(clk_dsp), .rd_rst(rst_dsp), .rd_valid(sample_valid), .rd_ready(1'b1), .rd_data(sample_word));
    /* verilator lint_on PINCONNECTEMPTY */

    // The RAM's output is registered once before the reader
    reg        sample_valid_q;
    reg [35:0] sample_word_q;

    always @(posedge clk_dsp or posedge rst_dsp)
        if (rst_dsp) begin
            sample_valid_q <= 1'b0;
            sample_word_q  <= 36'd0;
        end else begin
            sample_valid_q <= sample_valid;
            sample_word_q  <= sample_word;
        end

    sample_reader reader (
        .clk(clk_dsp), .rst(rst_dsp), .fifo_valid(sample_valid_q), .fifo_word(sample_word_q),
        .smp_valid(smp_valid), .smp_i(smp_i), .smp_q(smp_q), .smp_index(smp_index), .smp_epoch(smp_epoch));

    // PPS latches to clk_sys
    wire        pps_arrived;
    wire [87:0] pps_word;

    cdc_handshake #(.WIDTH(88)) pps_crossing (
        .src_clk(clk_adc), .src_rst(rst_adc), .src_valid(capture_pps_valid), .src_ready(capture_pps_ready),
        .src_data(capture_pps_latch),
        .dst_clk(clk_sys), .dst_rst(rst_sys), .dst_valid(pps_arrived), .dst_ready(1'b1), .dst_data(pps_word));

    always @(posedge clk_sys or posedge rst_sys)
        if (rst_sys) begin
            pps_strobe <= 1'b0;
            pps_index  <= 48'd0;
            pps_count  <= 32'd0;
            pps_epoch  <= 8'd0;
        end else begin
            pps_strobe <= pps_arrived;
            if (pps_arrived)
                {pps_epoch, pps_count, pps_index} <= pps_word;
        end

    // SRAM
    wire [15:0] rg_mem_request_all;
    wire        sram_rg_reply;
    wire [31:0] sram_rg_read_data;

    sram_subsystem sram (
        .clk_dsp(clk_dsp), .rst_dsp(rst_dsp), .clk_eng(clk_eng), .rst_eng(rst_eng),
        .clk_mem(clk_mem), .rst_mem(rst_mem),
        .rw_valid(rw_valid), .rw_ready(rw_ready), .rw_data(rw_data), .rw_channel(rw_channel),
        .rw_time(rw_time), .rw_epoch(rw_epoch), .rw_first(rw_first), .rw_last(rw_last),
        .pos_eng_update(pos_eng_update), .pos_eng_committed(pos_eng_committed),
        .pos_eng_valid_from(pos_eng_valid_from), .pos_eng_epoch(pos_eng_epoch),
        .pos_mem_update(pos_mem_update), .pos_mem_committed(pos_mem_committed),
        .pos_mem_valid_from(pos_mem_valid_from), .pos_mem_epoch(pos_mem_epoch),
        .fq_valid(fq_valid), .fq_ready(fq_ready), .fq_tag(fq_tag), .fq_channel(fq_channel),
        .fq_time(fq_time), .fq_count(fq_count),
        .fr_valid(fr_valid), .fr_ready(fr_ready), .fr_tag(fr_tag), .fr_data(fr_data),
        .fr_first(fr_first), .fr_last(fr_last), .fr_stale(fr_stale),
        .sq_valid(sq_valid), .sq_ready(sq_ready), .sq_channel(sq_channel), .sq_time(sq_time),
        .sq_count(sq_count), .sr_valid(sr_valid), .sr_data(sr_data), .sr_first(sr_first),
        .sr_last(sr_last), .sr_stale(sr_stale),
        .rg_request(rg_mem_request_all[3]), .rg_write(rg_mem_write), .rg_address(rg_mem_address),
        .rg_write_data(rg_mem_write_data), .rg_reply(sram_rg_reply), .rg_read_data(sram_rg_read_data),
        .sram_clk(sram_clk), .sram_address(sram_address), .sram_data(sram_data),
        .sram_ce_n(sram_ce_n), .sram_we_n(sram_we_n), .sram_oe_n(sram_oe_n), .sram_adsc_n(sram_adsc_n));

    // Register endpoint and hub
    wire        bus_request, bus_write, bus_reply, bus_error;
    wire [15:0] bus_address;
    wire [31:0] bus_write_data, bus_read_data;

    reg_endpoint endpoint (
        .clk(clk_sys), .rst(endpoint_reset),
        .rq_valid(rq_valid), .rq_data(rq_data), .rq_first(rq_first), .rq_last(rq_last), .rq_good(rq_good),
        .rq_host_ip(rq_host_ip), .rq_host_port(rq_host_port),
        .rs_valid(rs_valid), .rs_ready(rs_ready), .rs_data(rs_data), .rs_first(rs_first), .rs_last(rs_last),
        .rs_host_ip(rs_host_ip), .rs_host_port(rs_host_port),
        .bus_request(bus_request), .bus_write(bus_write), .bus_address(bus_address),
        .bus_write_data(bus_write_data), .bus_reply(bus_reply), .bus_error(bus_error),
        .bus_read_data(bus_read_data), .boot_number(boot_number));

    wire        local_request, local_write, local_reply;
    wire [11:0] local_address;
    wire [31:0] local_write_data, local_read_data;
    wire [5:0]  send_valid, send_ready, answer_valid;
    wire [52:0] send_word;
    wire [215:0] answer_word;

    register_hub hub (
        .clk(clk_sys), .rst(rst_sys),
        .bus_request(bus_request), .bus_write(bus_write), .bus_address(bus_address),
        .bus_write_data(bus_write_data), .bus_reply(bus_reply), .bus_error(bus_error),
        .bus_read_data(bus_read_data),
        .domain_in_reset(reset_request | far_reset_seen), .adc_clock_good(adc_clock_good),
        .bridge_busy(bridge_busy),
        .local_request(local_request), .local_write(local_write), .local_address(local_address),
        .local_write_data(local_write_data), .local_reply(local_reply), .local_read_data(local_read_data),
        .send_valid(send_valid), .send_ready(send_ready), .send_word(send_word),
        .answer_valid(answer_valid), .answer_word(answer_word));

    assign send_ready[0]            = 1'b0;
    assign send_ready[5]            = 1'b0;
    assign answer_valid[0]          = 1'b0;
    assign answer_valid[5]          = 1'b0;
    assign answer_word[35:0]        = 36'd0;
    assign answer_word[215:180]     = 36'd0;

    // Bridges. Unit 3 on the memory bus is the shell's own SRAM controller.
    wire [15:0]  mem_reply = {rg_mem_reply[15:4], sram_rg_reply, rg_mem_reply[2:0]};
    wire [511:0] mem_read  = {rg_mem_read_data[511:128], sram_rg_read_data, rg_mem_read_data[95:0]};

    assign rg_mem_request = rg_mem_request_all & ~16'h0008;

    wire unused = &{1'b0, rg_mem_reply[3], rg_mem_read_data[127:96], send_valid[5], send_valid[0]};

    bridge #(.UNITS(16'h0006)) domain_bridge_dsp (.clk_sys(clk_sys), .rst_sys(rst_sys), .clk(clk_dsp), .rst(rst_dsp),
        .send_valid(send_valid[1]), .send_ready(send_ready[1]), .send_word(send_word),
        .answer_valid(answer_valid[1]), .answer_word(answer_word[36 +: 36]),
        .rg_request(rg_dsp_request), .rg_write(rg_dsp_write), .rg_address(rg_dsp_address),
        .rg_write_data(rg_dsp_write_data), .rg_reply(rg_dsp_reply), .rg_read_data(rg_dsp_read_data));

    bridge #(.UNITS(16'h3df0)) domain_bridge_eng (.clk_sys(clk_sys), .rst_sys(rst_sys), .clk(clk_eng), .rst(rst_eng),
        .send_valid(send_valid[2]), .send_ready(send_ready[2]), .send_word(send_word),
        .answer_valid(answer_valid[2]), .answer_word(answer_word[72 +: 36]),
        .rg_request(rg_eng_request), .rg_write(rg_eng_write), .rg_address(rg_eng_address),
        .rg_write_data(rg_eng_write_data), .rg_reply(rg_eng_reply), .rg_read_data(rg_eng_read_data));

    bridge #(.UNITS(16'h4008)) domain_bridge_mem (.clk_sys(clk_sys), .rst_sys(rst_sys), .clk(clk_mem), .rst(rst_mem),
        .send_valid(send_valid[3]), .send_ready(send_ready[3]), .send_word(send_word),
        .answer_valid(answer_valid[3]), .answer_word(answer_word[108 +: 36]),
        .rg_request(rg_mem_request_all), .rg_write(rg_mem_write), .rg_address(rg_mem_address),
        .rg_write_data(rg_mem_write_data), .rg_reply(mem_reply), .rg_read_data(mem_read));

    bridge #(.UNITS(16'h0200)) domain_bridge_sys (.clk_sys(clk_sys), .rst_sys(rst_sys), .clk(clk_sys), .rst(rst_sys),
        .send_valid(send_valid[4]), .send_ready(send_ready[4]), .send_word(send_word),
        .answer_valid(answer_valid[4]), .answer_word(answer_word[144 +: 36]),
        .rg_request(rg_sys_request), .rg_write(rg_sys_write), .rg_address(rg_sys_address),
        .rg_write_data(rg_sys_write_data), .rg_reply(rg_sys_reply), .rg_read_data(rg_sys_read_data));

    // Shell registers and the pins they drive
    wire phy_reset_request, mdio_out, mdio_drive, flash_clock;

    shell_registers registers (
        .clk(clk_sys), .rst(rst_sys),
        .request(local_request), .write(local_write), .address(local_address),
        .write_data(local_write_data), .reply(local_reply), .read_data(local_read_data),
        .reset_command(reset_command), .reset_mask(reset_mask), .reset_length(reset_length),
        .reset_state(reset_request), .adc_clock_good(adc_clock_good), .adc_lock(adc_lock_seen),
        .pps_good(pps_good), .epoch(epoch), .adc_losses(adc_losses), .boot_number(boot_number),
        .pps_latch({pps_epoch, pps_count, pps_index}), .boot_ready(boot_ready),
        .led(led), .fe_control(fe_control), .phy_reset_request(phy_reset_request),
        .adc_spi_sclk(adc_spi_sclk), .adc_spi_mosi(adc_spi_mosi), .adc_spi_cs_n(adc_spi_cs_n),
        .adc_spi_miso(adc_spi_miso), .fe_spi_sclk(fe_spi_sclk), .fe_spi_mosi(fe_spi_mosi),
        .fe_spi_cs_n(fe_spi_cs_n), .phy_mdc(phy_mdc), .phy_mdio_out(mdio_out),
        .phy_mdio_drive(mdio_drive), .phy_mdio_in(phy_mdio), .flash_clock(flash_clock),
        .flash_cs_n(flash_cs_n), .flash_mosi(flash_mosi), .flash_miso(flash_miso));

    assign phy_mdio    = mdio_drive ? mdio_out : 1'bz;
    assign phy_reset_n = controller_phy_reset_n && !phy_reset_request;

    USRMCLK flash_clock_pin (.USRMCLKI(flash_clock), .USRMCLKTS(1'b0));

    // Ethernet
    rgmii_io ethernet (
        .clk_rx(clk_rx), .clk_sys(clk_sys), .clk_sys_90(clk_sys_90),
        .rgmii_rx_ctl(rgmii_rx_ctl), .rgmii_rxd(rgmii_rxd),
        .rgmii_txc(rgmii_txc), .rgmii_tx_ctl(rgmii_tx_ctl), .rgmii_txd(rgmii_txd),
        .gm_rx_dv(gm_rx_dv), .gm_rx_er(gm_rx_er), .gm_rx_data(gm_rx_data),
        .gm_tx_en(gm_tx_en), .gm_tx_er(gm_tx_er), .gm_tx_data(gm_tx_data));

    // The first good frame seeds the boot number
    wire frame_good_rx;

    frame_check frames (.clk(clk_rx), .rst(rst_rx), .rx_dv(gm_rx_dv), .rx_er(gm_rx_er), .rx_data(gm_rx_data),
                        .good(frame_good_rx));

    cdc_pulse frame_crossing (.src_clk(clk_rx), .src_rst(rst_rx), .src_pulse(frame_good_rx),
                              .dst_clk(clk_sys), .dst_rst(rst_sys), .dst_pulse(frame_good));

endmodule
