// Interference image top level
module interference_top (
    input  wire        adc_dco,
    input  wire [11:0] adc_data,

    output wire        sram_clk,
    output wire [19:0] sram_address,
    inout  wire [35:0] sram_data,
    output wire        sram_ce_n,
    output wire        sram_we_n,
    output wire        sram_oe_n,
    output wire        sram_adsc_n,

    input  wire        osc_25mhz,
    input  wire        gps_pps,

    input  wire        rgmii_rxc,
    input  wire        rgmii_rx_ctl,
    input  wire [3:0]  rgmii_rxd,
    output wire        rgmii_txc,
    output wire        rgmii_tx_ctl,
    output wire [3:0]  rgmii_txd,
    output wire        phy_mdc,
    inout  wire        phy_mdio,
    output wire        phy_reset_n,

    output wire        adc_spi_sclk,
    output wire        adc_spi_mosi,
    output wire        adc_spi_cs_n,
    input  wire        adc_spi_miso,
    output wire        fe_spi_sclk,
    output wire        fe_spi_mosi,
    output wire        fe_spi_cs_n,
    output wire [7:0]  fe_control,
    output wire [3:0]  led,

    output wire        flash_cs_n,
    output wire        flash_mosi,
    input  wire        flash_miso
);

    // Clocks and resets
    wire clk_dsp, clk_eng, clk_mem, clk_sys, clk_rx;
    wire rst_dsp, rst_eng, rst_mem, rst_sys, rst_rx;

    // ADC samples
    wire        smp_valid;
    wire [11:0] smp_i, smp_q;
    wire [47:0] smp_index;
    wire [7:0]  smp_epoch;

    // PPS and monitors
    wire        pps_strobe;
    wire [47:0] pps_index;
    wire [7:0]  pps_epoch;
    wire [31:0] pps_count;
    wire        adc_clock_good, pps_good;
    wire [7:0]  epoch;

    // Ring words and positions
    wire        rw_valid, rw_ready, rw_first, rw_last;
    wire [35:0] rw_data;
    wire [7:0]  rw_channel, rw_epoch;
    wire [39:0] rw_time;
    wire        pos_update;
    wire [39:0] pos_committed, pos_valid_from;
    wire [7:0]  pos_epoch;

    // Snapshot port and positions of the memory domain
    wire         pos_mem_update;
    wire [39:0]  pos_mem_committed, pos_mem_valid_from;
    wire [7:0]   pos_mem_epoch;
    wire         sq_valid, sq_ready;
    wire [7:0]   sq_channel, sq_count;
    wire [39:0]  sq_time;
    wire         sr_valid, sr_first, sr_last, sr_stale;
    wire [35:0]  sr_data;

    // Fetch ports, 0 to 3 sync-burst engines, 4 to 7 C/I engines
    wire [7:0]   fq_valid, fq_ready;
    wire [31:0]  fq_tag;
    wire [63:0]  fq_channel;
    wire [319:0] fq_time;
    wire [63:0]  fq_count;
    wire [7:0]   fr_valid, fr_ready, fr_first, fr_last, fr_stale;
    wire [31:0]  fr_tag;
    wire [287:0] fr_data;

    // Register request and response payloads
    wire        rq_valid, rq_first, rq_last, rq_good;
    wire [7:0]  rq_data;
    wire [31:0] rq_host_ip;
    wire [15:0] rq_host_port;
    wire        rs_valid, rs_ready, rs_first, rs_last;
    wire [7:0]  rs_data;
    wire [31:0] rs_host_ip;
    wire [15:0] rs_host_port;

    // Register buses by domain, indexed by unit
    wire [15:0]  rg_dsp_request, rg_eng_request, rg_sys_request, rg_mem_request;
    wire         rg_dsp_write, rg_eng_write, rg_sys_write, rg_mem_write;
    wire [11:0]  rg_dsp_address, rg_eng_address, rg_sys_address, rg_mem_address;
    wire [31:0]  rg_dsp_write_data, rg_eng_write_data, rg_sys_write_data, rg_mem_write_data;
    wire [15:0]  rg_dsp_reply, rg_eng_reply, rg_sys_reply, rg_mem_reply;
    wire [511:0] rg_dsp_read_data, rg_eng_read_data, rg_sys_read_data, rg_mem_read_data;

    // Ethernet
    wire       gm_rx_dv, gm_rx_er, gm_tx_en, gm_tx_er;
    wire [7:0] gm_rx_data, gm_tx_data;

    shell u_shell (
        .adc_dco(adc_dco), .adc_data(adc_data),
        .sram_clk(sram_clk), .sram_address(sram_address), .sram_data(sram_data),
        .sram_ce_n(sram_ce_n), .sram_we_n(sram_we_n), .sram_oe_n(sram_oe_n), .sram_adsc_n(sram_adsc_n),
        .osc_25mhz(osc_25mhz), .gps_pps(gps_pps),
        .rgmii_rxc(rgmii_rxc), .rgmii_rx_ctl(rgmii_rx_ctl), .rgmii_rxd(rgmii_rxd),
        .rgmii_txc(rgmii_txc), .rgmii_tx_ctl(rgmii_tx_ctl), .rgmii_txd(rgmii_txd),
        .phy_mdc(phy_mdc), .phy_mdio(phy_mdio), .phy_reset_n(phy_reset_n),
        .adc_spi_sclk(adc_spi_sclk), .adc_spi_mosi(adc_spi_mosi), .adc_spi_cs_n(adc_spi_cs_n),
        .adc_spi_miso(adc_spi_miso),
        .fe_spi_sclk(fe_spi_sclk), .fe_spi_mosi(fe_spi_mosi), .fe_spi_cs_n(fe_spi_cs_n),
        .fe_control(fe_control), .led(led),
        .flash_cs_n(flash_cs_n), .flash_mosi(flash_mosi), .flash_miso(flash_miso),

        .clk_dsp(clk_dsp), .clk_eng(clk_eng), .clk_mem(clk_mem), .clk_sys(clk_sys), .clk_rx(clk_rx),
        .rst_dsp(rst_dsp), .rst_eng(rst_eng), .rst_mem(rst_mem), .rst_sys(rst_sys), .rst_rx(rst_rx),
        .smp_valid(smp_valid), .smp_i(smp_i), .smp_q(smp_q), .smp_index(smp_index), .smp_epoch(smp_epoch),
        .pps_strobe(pps_strobe), .pps_index(pps_index), .pps_epoch(pps_epoch), .pps_count(pps_count),
        .adc_clock_good(adc_clock_good), .pps_good(pps_good), .epoch(epoch),

        .rw_valid(rw_valid), .rw_ready(rw_ready), .rw_data(rw_data), .rw_channel(rw_channel),
        .rw_time(rw_time), .rw_epoch(rw_epoch), .rw_first(rw_first), .rw_last(rw_last),
        .pos_eng_update(pos_update), .pos_eng_committed(pos_committed),
        .pos_eng_valid_from(pos_valid_from), .pos_eng_epoch(pos_epoch),
        .pos_mem_update(pos_mem_update), .pos_mem_committed(pos_mem_committed),
        .pos_mem_valid_from(pos_mem_valid_from), .pos_mem_epoch(pos_mem_epoch),
        .fq_valid(fq_valid), .fq_ready(fq_ready), .fq_tag(fq_tag), .fq_channel(fq_channel),
        .fq_time(fq_time), .fq_count(fq_count),
        .fr_valid(fr_valid), .fr_ready(fr_ready), .fr_tag(fr_tag), .fr_data(fr_data),
        .fr_first(fr_first), .fr_last(fr_last), .fr_stale(fr_stale),
        .sq_valid(sq_valid), .sq_ready(sq_ready), .sq_channel(sq_channel), .sq_time(sq_time),
        .sq_count(sq_count),
        .sr_valid(sr_valid), .sr_data(sr_data), .sr_first(sr_first), .sr_last(sr_last), .sr_stale(sr_stale),

        .rq_valid(rq_valid), .rq_data(rq_data), .rq_first(rq_first), .rq_last(rq_last),
        .rq_good(rq_good), .rq_host_ip(rq_host_ip), .rq_host_port(rq_host_port),
        .rs_valid(rs_valid), .rs_ready(rs_ready), .rs_data(rs_data), .rs_first(rs_first),
        .rs_last(rs_last), .rs_host_ip(rs_host_ip), .rs_host_port(rs_host_port),
        .rg_dsp_request(rg_dsp_request), .rg_dsp_write(rg_dsp_write), .rg_dsp_address(rg_dsp_address),
        .rg_dsp_write_data(rg_dsp_write_data), .rg_dsp_reply(rg_dsp_reply), .rg_dsp_read_data(rg_dsp_read_data),
        .rg_eng_request(rg_eng_request), .rg_eng_write(rg_eng_write), .rg_eng_address(rg_eng_address),
        .rg_eng_write_data(rg_eng_write_data), .rg_eng_reply(rg_eng_reply), .rg_eng_read_data(rg_eng_read_data),
        .rg_mem_request(rg_mem_request), .rg_mem_write(rg_mem_write), .rg_mem_address(rg_mem_address),
        .rg_mem_write_data(rg_mem_write_data), .rg_mem_reply(rg_mem_reply), .rg_mem_read_data(rg_mem_read_data),
        .rg_sys_request(rg_sys_request), .rg_sys_write(rg_sys_write), .rg_sys_address(rg_sys_address),
        .rg_sys_write_data(rg_sys_write_data), .rg_sys_reply(rg_sys_reply), .rg_sys_read_data(rg_sys_read_data),
        .gm_rx_dv(gm_rx_dv), .gm_rx_er(gm_rx_er), .gm_rx_data(gm_rx_data),
        .gm_tx_en(gm_tx_en), .gm_tx_er(gm_tx_er), .gm_tx_data(gm_tx_data)
    );

    // Channelizer
    wire        ch_valid, ch_first, ch_last;
    wire [7:0]  ch_channel, ch_epoch;
    wire [17:0] ch_i, ch_q;
    wire [40:0] ch_frame;

    wire        channelizer_reset;
    wire        channelizer_request, channelizer_write, channelizer_reply;
    wire [11:0] channelizer_address;
    wire [31:0] channelizer_write_data, channelizer_read_data;

    reset_copy u_channelizer_reset (.clk(clk_dsp), .rst_in(rst_dsp), .rst_out(channelizer_reset));

    register_slice u_channelizer_registers (
        .clk(clk_dsp), .rst(rst_dsp),
        .rg_request(rg_dsp_request[1]), .rg_write(rg_dsp_write), .rg_address(rg_dsp_address),
        .rg_write_data(rg_dsp_write_data), .rg_reply(rg_dsp_reply[1]), .rg_read_data(rg_dsp_read_data[32*1 +: 32]),
        .unit_request(channelizer_request), .unit_write(channelizer_write), .unit_address(channelizer_address),
        .unit_write_data(channelizer_write_data), .unit_reply(channelizer_reply), .unit_read_data(channelizer_read_data)
    );

    channelizer u_channelizer (
        .clk(clk_dsp), .rst(channelizer_reset),
        .in_valid(smp_valid), .in_i(smp_i), .in_q(smp_q), .in_index(smp_index), .in_epoch(smp_epoch),
        .out_valid(ch_valid), .out_channel(ch_channel), .out_i(ch_i), .out_q(ch_q),
        .out_frame(ch_frame), .out_epoch(ch_epoch), .out_first(ch_first), .out_last(ch_last),
        .rg_request(channelizer_request), .rg_write(channelizer_write), .rg_address(channelizer_address),
        .rg_write_data(channelizer_write_data), .rg_reply(channelizer_reply), .rg_read_data(channelizer_read_data)
    );

    // Channel power, requantizer and tone detector
    wire        te_valid, te_ready;
    wire [7:0]  te_channel, te_epoch;
    wire [47:0] te_index;
    wire [15:0] te_frequency, te_level;
    wire        cp_valid, cp_ready;
    wire [7:0]  cp_channel, cp_epoch;
    wire [15:0] cp_power;
    wire [40:0] cp_frame;

    wire        pw_valid;
    wire [7:0]  pw_channel, pw_epoch;
    wire [35:0] pw_power;
    wire [40:0] pw_frame;

    wire        ring_valid, ring_ready, ring_first, ring_last;
    wire [35:0] ring_data;
    wire [7:0]  ring_channel, ring_epoch;
    wire [39:0] ring_time;

    wire        dsp_reset;
    wire        dsp_request, dsp_write, dsp_reply;
    wire [11:0] dsp_address;
    wire [31:0] dsp_write_data, dsp_read_data;

    reset_copy u_dsp_reset (.clk(clk_dsp), .rst_in(rst_dsp), .rst_out(dsp_reset));

    register_slice u_dsp_registers (
        .clk(clk_dsp), .rst(rst_dsp),
        .rg_request(rg_dsp_request[2]), .rg_write(rg_dsp_write), .rg_address(rg_dsp_address),
        .rg_write_data(rg_dsp_write_data), .rg_reply(rg_dsp_reply[2]), .rg_read_data(rg_dsp_read_data[32*2 +: 32]),
        .unit_request(dsp_request), .unit_write(dsp_write), .unit_address(dsp_address),
        .unit_write_data(dsp_write_data), .unit_reply(dsp_reply), .unit_read_data(dsp_read_data)
    );

    dsp_unit u_dsp (
        .clk(clk_dsp), .rst(dsp_reset),
        .ch_valid(ch_valid), .ch_channel(ch_channel), .ch_i(ch_i), .ch_q(ch_q), .ch_frame(ch_frame),
        .ch_epoch(ch_epoch), .ch_first(ch_first), .ch_last(ch_last),
        .rw_valid(ring_valid), .rw_ready(ring_ready), .rw_data(ring_data), .rw_channel(ring_channel),
        .rw_time(ring_time), .rw_epoch(ring_epoch), .rw_first(ring_first), .rw_last(ring_last),
        .te_valid(te_valid), .te_ready(te_ready), .te_channel(te_channel), .te_index(te_index),
        .te_frequency(te_frequency), .te_level(te_level), .te_epoch(te_epoch),
        .cp_valid(cp_valid), .cp_ready(cp_ready), .cp_channel(cp_channel), .cp_power(cp_power),
        .cp_frame(cp_frame), .cp_epoch(cp_epoch),
        .pw_valid(pw_valid), .pw_channel(pw_channel), .pw_power(pw_power), .pw_frame(pw_frame),
        .pw_epoch(pw_epoch),
        .rg_request(dsp_request), .rg_write(dsp_write), .rg_address(dsp_address),
        .rg_write_data(dsp_write_data), .rg_reply(dsp_reply), .rg_read_data(dsp_read_data)
    );

    // The shell's ring-write front sits beside the SRAM pins, across the die
    // from the power unit, so the stream is registered on the way.
    stream_slice #(.WIDTH(94)) u_ring_slice (
        .clk(clk_dsp), .rst(rst_dsp),
        .in_valid(ring_valid), .in_ready(ring_ready),
        .in_data({ring_first, ring_last, ring_data, ring_channel, ring_time, ring_epoch}),
        .out_valid(rw_valid), .out_ready(rw_ready),
        .out_data({rw_first, rw_last, rw_data, rw_channel, rw_time, rw_epoch})
    );

    assign rg_dsp_reply[0]                = 1'b0;
    assign rg_dsp_reply[15:3]             = 13'd0;
    assign rg_dsp_read_data[31:0]         = 32'd0;
    assign rg_dsp_read_data[511:96]       = 416'd0;

    // Tone events and channel power to the engine domain
    wire        tone_valid, tone_ready;
    wire [7:0]  tone_channel, tone_epoch;
    wire [47:0] tone_index;
    wire [15:0] tone_frequency, tone_level;
    wire        power_valid, power_ready;
    wire [7:0]  power_channel, power_epoch;
    wire [15:0] power_level;
    wire [40:0] power_frame;

    cdc_fifo #(.WIDTH(96), .DEPTH_LOG2(4)) u_tone_fifo (
        .wr_clk(clk_dsp), .wr_rst(rst_dsp), .wr_valid(te_valid), .wr_ready(te_ready),
        .wr_data({te_channel, te_index, te_frequency, te_level, te_epoch}),
        .rd_clk(clk_eng), .rd_rst(rst_eng), .rd_valid(tone_valid), .rd_ready(tone_ready),
        .rd_data({tone_channel, tone_index, tone_frequency, tone_level, tone_epoch})
    );

    cdc_fifo #(.WIDTH(73), .DEPTH_LOG2(4)) u_power_fifo (
        .wr_clk(clk_dsp), .wr_rst(rst_dsp), .wr_valid(cp_valid), .wr_ready(cp_ready),
        .wr_data({cp_channel, cp_power, cp_frame, cp_epoch}),
        .rd_clk(clk_eng), .rd_rst(rst_eng), .rd_valid(power_valid), .rd_ready(power_ready),
        .rd_data({power_channel, power_level, power_frame, power_epoch})
    );

    // Scheduler
    wire [7:0]   jb_valid, jb_ready;
    wire [23:0]  jb_kind;
    wire [47:0]  jb_context;
    wire [63:0]  jb_channel;
    wire [383:0] jb_start;
    wire [127:0] jb_frequency;
    wire [31:0]  jb_slot;
    wire [15:0]  jb_burst;
    wire [63:0]  jb_epoch;
    wire [23:0]  jb_tsc;
    wire [7:0]   er_valid, er_ready, er_first, er_last;
    wire [255:0] er_data;
    wire         rp_valid, rp_ready, rp_first, rp_last;
    wire [31:0]  rp_data;

    wire         ph_valid, ph_ready, ph_withdraw;
    wire [7:0]   ph_channel, ph_epoch;
    wire [51:0]  ph_start;

    wire        scheduler_reset;
    wire        scheduler_request, scheduler_write, scheduler_reply;
    wire [11:0] scheduler_address;
    wire [31:0] scheduler_write_data, scheduler_read_data;

    reset_copy u_scheduler_reset (.clk(clk_eng), .rst_in(rst_eng), .rst_out(scheduler_reset));

    register_slice u_scheduler_registers (
        .clk(clk_eng), .rst(rst_eng),
        .rg_request(rg_eng_request[4]), .rg_write(rg_eng_write), .rg_address(rg_eng_address),
        .rg_write_data(rg_eng_write_data), .rg_reply(rg_eng_reply[4]), .rg_read_data(rg_eng_read_data[32*4 +: 32]),
        .unit_request(scheduler_request), .unit_write(scheduler_write), .unit_address(scheduler_address),
        .unit_write_data(scheduler_write_data), .unit_reply(scheduler_reply), .unit_read_data(scheduler_read_data)
    );

    scheduler #(.IMAGE(1), .BLOCK_ENGINES(4)) u_scheduler (
        .clk_eng(clk_eng), .rst_eng(scheduler_reset),
        .te_valid(tone_valid), .te_ready(tone_ready), .te_channel(tone_channel), .te_index(tone_index),
        .te_frequency(tone_frequency), .te_level(tone_level), .te_epoch(tone_epoch),
        .cp_valid(power_valid), .cp_ready(power_ready), .cp_channel(power_channel), .cp_power(power_level),
        .cp_frame(power_frame), .cp_epoch(power_epoch),
        .pos_update(pos_update), .pos_committed(pos_committed), .pos_valid_from(pos_valid_from),
        .pos_epoch(pos_epoch),
        .jb_valid(jb_valid), .jb_ready(jb_ready), .jb_kind(jb_kind), .jb_context(jb_context),
        .jb_channel(jb_channel), .jb_start(jb_start), .jb_frequency(jb_frequency), .jb_slot(jb_slot),
        .jb_burst(jb_burst), .jb_epoch(jb_epoch), .jb_tsc(jb_tsc),
        .er_valid(er_valid), .er_ready(er_ready), .er_data(er_data), .er_first(er_first), .er_last(er_last),
        .rp_valid(rp_valid), .rp_ready(rp_ready), .rp_data(rp_data), .rp_first(rp_first), .rp_last(rp_last),
        .ph_valid(ph_valid), .ph_ready(ph_ready), .ph_channel(ph_channel), .ph_start(ph_start),
        .ph_epoch(ph_epoch), .ph_withdraw(ph_withdraw),
        .rg_request(scheduler_request), .rg_write(scheduler_write), .rg_address(scheduler_address),
        .rg_write_data(scheduler_write_data), .rg_reply(scheduler_reply), .rg_read_data(scheduler_read_data)
    );

    // Sync-burst engines, each behind a register slice on its fetch port so
    // that no path runs straight from the shell's return FIFO into an engine
    genvar engine;
    generate
        for (engine = 0; engine < 4; engine = engine + 1) begin : sync_engine
            wire        engine_reset;
            wire        unit_request, unit_write, unit_reply;
            wire [11:0] unit_address;
            wire [31:0] unit_write_data, unit_read_data;

            reset_copy u_engine_reset (.clk(clk_eng), .rst_in(rst_eng), .rst_out(engine_reset));

            wire        request_valid, request_ready;
            wire [3:0]  request_tag;
            wire [7:0]  request_channel, request_count;
            wire [39:0] request_time;
            wire        word_valid, word_ready, word_first, word_last, word_stale;
            wire [3:0]  word_tag;
            wire [35:0] word_data;

            stream_slice #(.WIDTH(60)) u_request_slice (
                .clk(clk_eng), .rst(rst_eng),
                .in_valid(request_valid), .in_ready(request_ready),
                .in_data({request_tag, request_channel, request_time, request_count}),
                .out_valid(fq_valid[engine]), .out_ready(fq_ready[engine]),
                .out_data({fq_tag[4*engine +: 4], fq_channel[8*engine +: 8], fq_time[40*engine +: 40],
                           fq_count[8*engine +: 8]})
            );

            stream_slice #(.WIDTH(43)) u_word_slice (
                .clk(clk_eng), .rst(rst_eng),
                .in_valid(fr_valid[engine]), .in_ready(fr_ready[engine]),
                .in_data({fr_tag[4*engine +: 4], fr_data[36*engine +: 36], fr_first[engine],
                          fr_last[engine], fr_stale[engine]}),
                .out_valid(word_valid), .out_ready(word_ready),
                .out_data({word_tag, word_data, word_first, word_last, word_stale})
            );

            wire        job_valid, job_ready;
            wire [2:0]  job_kind;
            wire [5:0]  job_context;
            wire [7:0]  job_channel, job_epoch;
            wire [47:0] job_start;
            wire [15:0] job_frequency;
            wire [3:0]  job_slot;
            wire [1:0]  job_burst;
            wire        result_valid, result_ready, result_first, result_last;
            wire [31:0] result_data;

            // The scheduler keeps an engine busy from its job to its result's
            // last word, so a job waiting in the slice is never overtaken.
            stream_slice #(.WIDTH(95)) u_job_slice (
                .clk(clk_eng), .rst(rst_eng),
                .in_valid(jb_valid[engine]), .in_ready(jb_ready[engine]),
                .in_data({jb_kind[3*engine +: 3], jb_context[6*engine +: 6], jb_channel[8*engine +: 8],
                          jb_start[48*engine +: 48], jb_frequency[16*engine +: 16], jb_slot[4*engine +: 4],
                          jb_burst[2*engine +: 2], jb_epoch[8*engine +: 8]}),
                .out_valid(job_valid), .out_ready(job_ready),
                .out_data({job_kind, job_context, job_channel, job_start, job_frequency, job_slot,
                           job_burst, job_epoch})
            );

            stream_slice #(.WIDTH(34)) u_result_slice (
                .clk(clk_eng), .rst(rst_eng),
                .in_valid(result_valid), .in_ready(result_ready),
                .in_data({result_data, result_first, result_last}),
                .out_valid(er_valid[engine]), .out_ready(er_ready[engine]),
                .out_data({er_data[32*engine +: 32], er_first[engine], er_last[engine]})
            );

            sch_engine u_engine (
                .clk(clk_eng), .rst(engine_reset),
                .jb_valid(job_valid), .jb_ready(job_ready),
                .jb_kind(job_kind), .jb_context(job_context),
                .jb_channel(job_channel), .jb_start(job_start),
                .jb_frequency(job_frequency), .jb_slot(job_slot),
                .jb_burst(job_burst), .jb_epoch(job_epoch),
                .fq_valid(request_valid), .fq_ready(request_ready), .fq_tag(request_tag),
                .fq_channel(request_channel), .fq_time(request_time), .fq_count(request_count),
                .fr_valid(word_valid), .fr_ready(word_ready), .fr_tag(word_tag),
                .fr_data(word_data), .fr_first(word_first), .fr_last(word_last), .fr_stale(word_stale),
                .er_valid(result_valid), .er_ready(result_ready), .er_data(result_data),
                .er_first(result_first), .er_last(result_last),
                .rg_request(unit_request), .rg_write(unit_write), .rg_address(unit_address),
                .rg_write_data(unit_write_data), .rg_reply(unit_reply), .rg_read_data(unit_read_data)
            );

            register_slice u_registers (
                .clk(clk_eng), .rst(rst_eng),
                .rg_request(rg_eng_request[5 + engine]), .rg_write(rg_eng_write), .rg_address(rg_eng_address),
                .rg_write_data(rg_eng_write_data), .rg_reply(rg_eng_reply[5 + engine]),
                .rg_read_data(rg_eng_read_data[32*(5 + engine) +: 32]),
                .unit_request(unit_request), .unit_write(unit_write), .unit_address(unit_address),
                .unit_write_data(unit_write_data), .unit_reply(unit_reply), .unit_read_data(unit_read_data)
            );
        end
    endgenerate

    // C/I engines on ports 4 to 7, with the same slices as the sync-burst engines
    generate
        for (engine = 4; engine < 8; engine = engine + 1) begin : ci_engine
            wire        engine_reset;
            wire        unit_request, unit_write, unit_reply;
            wire [11:0] unit_address;
            wire [31:0] unit_write_data, unit_read_data;

            reset_copy u_engine_reset (.clk(clk_eng), .rst_in(rst_eng), .rst_out(engine_reset));

            wire        request_valid, request_ready;
            wire [3:0]  request_tag;
            wire [7:0]  request_channel, request_count;
            wire [39:0] request_time;
            wire        word_valid, word_ready, word_first, word_last, word_stale;
            wire [3:0]  word_tag;
            wire [35:0] word_data;

            stream_slice #(.WIDTH(60)) u_request_slice (
                .clk(clk_eng), .rst(rst_eng),
                .in_valid(request_valid), .in_ready(request_ready),
                .in_data({request_tag, request_channel, request_time, request_count}),
                .out_valid(fq_valid[engine]), .out_ready(fq_ready[engine]),
                .out_data({fq_tag[4*engine +: 4], fq_channel[8*engine +: 8], fq_time[40*engine +: 40],
                           fq_count[8*engine +: 8]})
            );

            stream_slice #(.WIDTH(43)) u_word_slice (
                .clk(clk_eng), .rst(rst_eng),
                .in_valid(fr_valid[engine]), .in_ready(fr_ready[engine]),
                .in_data({fr_tag[4*engine +: 4], fr_data[36*engine +: 36], fr_first[engine],
                          fr_last[engine], fr_stale[engine]}),
                .out_valid(word_valid), .out_ready(word_ready),
                .out_data({word_tag, word_data, word_first, word_last, word_stale})
            );

            wire        job_valid, job_ready;
            wire [2:0]  job_kind, job_tsc;
            wire [5:0]  job_context;
            wire [7:0]  job_channel, job_epoch;
            wire [47:0] job_start;
            wire [15:0] job_frequency;
            wire [3:0]  job_slot;
            wire [1:0]  job_burst;
            wire        result_valid, result_ready, result_first, result_last;
            wire [31:0] result_data;

            // The scheduler keeps an engine busy from its job to its result's
            // last word, so a job waiting in the slice is never overtaken.
            stream_slice #(.WIDTH(98)) u_job_slice (
                .clk(clk_eng), .rst(rst_eng),
                .in_valid(jb_valid[engine]), .in_ready(jb_ready[engine]),
                .in_data({jb_kind[3*engine +: 3], jb_context[6*engine +: 6], jb_channel[8*engine +: 8],
                          jb_start[48*engine +: 48], jb_frequency[16*engine +: 16], jb_slot[4*engine +: 4],
                          jb_burst[2*engine +: 2], jb_epoch[8*engine +: 8], jb_tsc[3*engine +: 3]}),
                .out_valid(job_valid), .out_ready(job_ready),
                .out_data({job_kind, job_context, job_channel, job_start, job_frequency, job_slot,
                           job_burst, job_epoch, job_tsc})
            );

            stream_slice #(.WIDTH(34)) u_result_slice (
                .clk(clk_eng), .rst(rst_eng),
                .in_valid(result_valid), .in_ready(result_ready),
                .in_data({result_data, result_first, result_last}),
                .out_valid(er_valid[engine]), .out_ready(er_ready[engine]),
                .out_data({er_data[32*engine +: 32], er_first[engine], er_last[engine]})
            );

            ci_engine u_engine (
                .clk(clk_eng), .rst(engine_reset),
                .jb_valid(job_valid), .jb_ready(job_ready),
                .jb_kind(job_kind), .jb_context(job_context),
                .jb_channel(job_channel), .jb_start(job_start),
                .jb_frequency(job_frequency), .jb_slot(job_slot),
                .jb_burst(job_burst), .jb_epoch(job_epoch), .jb_tsc(job_tsc),
                .fq_valid(request_valid), .fq_ready(request_ready), .fq_tag(request_tag),
                .fq_channel(request_channel), .fq_time(request_time), .fq_count(request_count),
                .fr_valid(word_valid), .fr_ready(word_ready), .fr_tag(word_tag),
                .fr_data(word_data), .fr_first(word_first), .fr_last(word_last), .fr_stale(word_stale),
                .er_valid(result_valid), .er_ready(result_ready), .er_data(result_data),
                .er_first(result_first), .er_last(result_last),
                .rg_request(unit_request), .rg_write(unit_write), .rg_address(unit_address),
                .rg_write_data(unit_write_data), .rg_reply(unit_reply), .rg_read_data(unit_read_data)
            );

            register_slice u_registers (
                .clk(clk_eng), .rst(rst_eng),
                .rg_request(rg_eng_request[6 + engine]), .rg_write(rg_eng_write), .rg_address(rg_eng_address),
                .rg_write_data(rg_eng_write_data), .rg_reply(rg_eng_reply[6 + engine]),
                .rg_read_data(rg_eng_read_data[32*(6 + engine) +: 32]),
                .unit_request(unit_request), .unit_write(unit_write), .unit_address(unit_address),
                .unit_write_data(unit_write_data), .unit_reply(unit_reply), .unit_read_data(unit_read_data)
            );
        end
    endgenerate

    assign rg_eng_reply[3:0]            = 4'd0;
    assign rg_eng_reply[9]              = 1'b0;
    assign rg_eng_reply[15:14]          = 2'd0;
    assign rg_eng_read_data[127:0]      = 128'd0;
    assign rg_eng_read_data[319:288]    = 32'd0;
    assign rg_eng_read_data[511:448]    = 64'd0;

    // Slot phase to the profiler's domain
    wire         phase_valid, phase_ready, phase_withdraw;
    wire [7:0]   phase_channel, phase_epoch;
    wire [51:0]  phase_start;

    cdc_fifo #(.WIDTH(69), .DEPTH_LOG2(4)) u_phase_fifo (
        .wr_clk(clk_eng), .wr_rst(rst_eng), .wr_valid(ph_valid), .wr_ready(ph_ready),
        .wr_data({ph_channel, ph_start, ph_epoch, ph_withdraw}),
        .rd_clk(clk_dsp), .rd_rst(rst_dsp), .rd_valid(phase_valid), .rd_ready(phase_ready),
        .rd_data({phase_channel, phase_start, phase_epoch, phase_withdraw})
    );

    // Slot-power profiler and snapshot reader, register unit 14
    wire        sp_valid, sp_ready, sp_first, sp_last;
    wire [31:0] sp_data;
    wire        cap_valid, cap_ready, cap_first, cap_last;
    wire [35:0] cap_data;

    wire        profiler_dsp_reset, profiler_mem_reset;
    wire        profiler_request, profiler_write, profiler_reply;
    wire [11:0] profiler_address;
    wire [31:0] profiler_write_data, profiler_read_data;

    reset_copy u_profiler_dsp_reset (.clk(clk_dsp), .rst_in(rst_dsp), .rst_out(profiler_dsp_reset));
    reset_copy u_profiler_mem_reset (.clk(clk_mem), .rst_in(rst_mem), .rst_out(profiler_mem_reset));

    register_slice u_profiler_registers (
        .clk(clk_mem), .rst(rst_mem),
        .rg_request(rg_mem_request[14]), .rg_write(rg_mem_write), .rg_address(rg_mem_address),
        .rg_write_data(rg_mem_write_data), .rg_reply(rg_mem_reply[14]), .rg_read_data(rg_mem_read_data[32*14 +: 32]),
        .unit_request(profiler_request), .unit_write(profiler_write), .unit_address(profiler_address),
        .unit_write_data(profiler_write_data), .unit_reply(profiler_reply), .unit_read_data(profiler_read_data)
    );

    profiler_unit u_profiler (
        .clk_dsp(clk_dsp), .rst_dsp(profiler_dsp_reset), .clk_mem(clk_mem), .rst_mem(profiler_mem_reset),
        .pw_valid(pw_valid), .pw_channel(pw_channel), .pw_power(pw_power), .pw_frame(pw_frame),
        .pw_epoch(pw_epoch),
        .ph_valid(phase_valid), .ph_ready(phase_ready), .ph_channel(phase_channel), .ph_start(phase_start),
        .ph_epoch(phase_epoch), .ph_withdraw(phase_withdraw),
        .sp_valid(sp_valid), .sp_ready(sp_ready), .sp_data(sp_data), .sp_first(sp_first), .sp_last(sp_last),
        .pos_mem_update(pos_mem_update), .pos_mem_committed(pos_mem_committed),
        .pos_mem_valid_from(pos_mem_valid_from), .pos_mem_epoch(pos_mem_epoch),
        .sq_valid(sq_valid), .sq_ready(sq_ready), .sq_channel(sq_channel), .sq_time(sq_time),
        .sq_count(sq_count),
        .sr_valid(sr_valid), .sr_data(sr_data), .sr_first(sr_first), .sr_last(sr_last), .sr_stale(sr_stale),
        .cap_valid(cap_valid), .cap_ready(cap_ready), .cap_data(cap_data), .cap_first(cap_first),
        .cap_last(cap_last),
        .rg_request(profiler_request), .rg_write(profiler_write), .rg_address(profiler_address),
        .rg_write_data(profiler_write_data), .rg_reply(profiler_reply), .rg_read_data(profiler_read_data)
    );

    assign rg_mem_reply[13:0]          = 14'd0;
    assign rg_mem_reply[15]            = 1'b0;
    assign rg_mem_read_data[447:0]     = 448'd0;
    assign rg_mem_read_data[511:480]   = 32'd0;

    // Reports and slot-power records to the packetizer
    wire        report_valid, report_ready, report_first, report_last;
    wire [31:0] report_data;
    wire        report_fifo_valid, report_fifo_ready;
    wire [33:0] report_fifo_data;
    wire        slot_fifo_valid, slot_fifo_ready;
    wire [33:0] slot_fifo_data;

    cdc_fifo_block #(.WIDTH(34), .DEPTH_LOG2(9)) u_report_fifo (
        .wr_clk(clk_eng), .wr_rst(rst_eng), .wr_valid(rp_valid), .wr_ready(rp_ready),
        .wr_data({rp_first, rp_last, rp_data}),
        .rd_clk(clk_sys), .rd_rst(rst_sys), .rd_valid(report_fifo_valid), .rd_ready(report_fifo_ready),
        .rd_data(report_fifo_data)
    );

    cdc_fifo #(.WIDTH(34), .DEPTH_LOG2(4)) u_slot_fifo (
        .wr_clk(clk_dsp), .wr_rst(rst_dsp), .wr_valid(sp_valid), .wr_ready(sp_ready),
        .wr_data({sp_first, sp_last, sp_data}),
        .rd_clk(clk_sys), .rd_rst(rst_sys), .rd_valid(slot_fifo_valid), .rd_ready(slot_fifo_ready),
        .rd_data(slot_fifo_data)
    );

    // A reset of either source ends a record of it that the merger holds
    // open, so the other source never waits for a last word that is lost.
    wire [1:0] source_reset;

    cdc_sync #(.WIDTH(2)) u_source_reset (.clk(clk_sys), .d({rst_dsp, rst_eng}), .q(source_reset));

    // Both FIFOs' outputs are registered before the merger, whose
    // ready depends on the first flag of the word it is offered.
    wire        report_word_valid, report_word_ready, slot_word_valid, slot_word_ready;
    wire [33:0] report_word, slot_word;

    stream_slice #(.WIDTH(34)) u_report_input (
        .clk(clk_sys), .rst(rst_sys),
        .in_valid(report_fifo_valid), .in_ready(report_fifo_ready), .in_data(report_fifo_data),
        .out_valid(report_word_valid), .out_ready(report_word_ready), .out_data(report_word)
    );

    stream_slice #(.WIDTH(34)) u_slot_input (
        .clk(clk_sys), .rst(rst_sys),
        .in_valid(slot_fifo_valid), .in_ready(slot_fifo_ready), .in_data(slot_fifo_data),
        .out_valid(slot_word_valid), .out_ready(slot_word_ready), .out_data(slot_word)
    );

    record_merge #(.WIDTH(32)) u_record_merge (
        .clk(clk_sys), .rst(rst_sys),
        .a_valid(report_word_valid), .a_ready(report_word_ready), .a_data(report_word[31:0]),
        .a_first(report_word[33]), .a_last(report_word[32]), .a_cut(source_reset[0]),
        .b_valid(slot_word_valid), .b_ready(slot_word_ready), .b_data(slot_word[31:0]),
        .b_first(slot_word[33]), .b_last(slot_word[32]), .b_cut(source_reset[1]),
        .out_valid(report_valid), .out_ready(report_ready), .out_data(report_data),
        .out_first(report_first), .out_last(report_last)
    );

    // Capture units to the packetizer
    wire        capture_valid, capture_ready, capture_first, capture_last;
    wire [35:0] capture_data;

    wire        capture_fifo_valid, capture_fifo_ready;
    wire [37:0] capture_fifo_data;

    cdc_fifo_block #(.WIDTH(38), .DEPTH_LOG2(10)) u_capture_fifo (
        .wr_clk(clk_mem), .wr_rst(rst_mem), .wr_valid(cap_valid), .wr_ready(cap_ready),
        .wr_data({cap_first, cap_last, cap_data}),
        .rd_clk(clk_sys), .rd_rst(rst_sys), .rd_valid(capture_fifo_valid), .rd_ready(capture_fifo_ready),
        .rd_data(capture_fifo_data)
    );

    // As on the report path, the FIFO reads through the block RAM's output
    // register and a slice stands before the packetizer's logic.
    stream_slice #(.WIDTH(38)) u_capture_slice (
        .clk(clk_sys), .rst(rst_sys),
        .in_valid(capture_fifo_valid), .in_ready(capture_fifo_ready), .in_data(capture_fifo_data),
        .out_valid(capture_valid), .out_ready(capture_ready),
        .out_data({capture_first, capture_last, capture_data})
    );

    // MAC and packetizer
    mac_packetizer #(.IMAGE(8'd1)) u_mac (
        .clk_sys(clk_sys), .rst_sys(rst_sys), .clk_rx(clk_rx), .rst_rx(rst_rx),
        .gm_rx_dv(gm_rx_dv), .gm_rx_er(gm_rx_er), .gm_rx_data(gm_rx_data),
        .gm_tx_en(gm_tx_en), .gm_tx_er(gm_tx_er), .gm_tx_data(gm_tx_data),
        .rp_valid(report_valid), .rp_ready(report_ready), .rp_data(report_data),
        .rp_first(report_first), .rp_last(report_last),
        .pps_strobe(pps_strobe), .pps_index(pps_index), .pps_epoch(pps_epoch), .pps_count(pps_count),
        .adc_clock_good(adc_clock_good), .pps_good(pps_good), .epoch(epoch),
        .rq_valid(rq_valid), .rq_data(rq_data), .rq_first(rq_first), .rq_last(rq_last),
        .rq_good(rq_good), .rq_host_ip(rq_host_ip), .rq_host_port(rq_host_port),
        .rs_valid(rs_valid), .rs_ready(rs_ready), .rs_data(rs_data), .rs_first(rs_first),
        .rs_last(rs_last), .rs_host_ip(rs_host_ip), .rs_host_port(rs_host_port),
        .cap_valid(capture_valid), .cap_ready(capture_ready), .cap_data(capture_data),
        .cap_first(capture_first), .cap_last(capture_last),
        .rg_request(rg_sys_request[9]), .rg_write(rg_sys_write), .rg_address(rg_sys_address),
        .rg_write_data(rg_sys_write_data), .rg_reply(rg_sys_reply[9]), .rg_read_data(rg_sys_read_data[32*9 +: 32])
    );

    assign rg_sys_reply[8:0]         = 9'd0;
    assign rg_sys_reply[15:10]       = 6'd0;
    assign rg_sys_read_data[287:0]   = 288'd0;
    assign rg_sys_read_data[511:320] = 192'd0;

endmodule
