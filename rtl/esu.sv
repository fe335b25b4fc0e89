// Eviction staging unit: hub, four slices, control block and memory BIST.
module esu
  import esu_pkg::*;
(
  // CLOCKS, RESETS AND TEST
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       hclk,
  input  logic                       hresetn,
  input  logic                       scan_en,
  input  logic                       test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0]     scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0]     scan_out,

  // EVICTION STREAM
  input  logic                       ev_valid,
  input  logic [DATA_BITS-1:0]       ev_data,
  input  logic [MASK_BITS-1:0]       ev_mask,
  input  logic [PAGE_BITS-1:0]       ev_page,
  input  logic [BEAT_BITS-1:0]       ev_beat,
  input  logic                       ev_wt,
  input  logic [ID_BITS-1:0]         ev_id,
  output logic                       ev_ready,
  output logic                       ev_rsp_valid,
  output logic                       ev_rsp_absorbed,
  output logic [ID_BITS-1:0]         ev_rsp_id,

  // LOOKUP AND READ
  input  logic                       lk_valid,
  input  logic [PAGE_BITS-1:0]       lk_page,
  input  logic [BEAT_BITS-1:0]       lk_line,
  input  logic                       lk_refill,
  input  logic [ID_BITS-1:0]         lk_id,
  output logic                       lk_ready,
  output logic                       lk_rsp_valid,
  output logic                       lk_rsp_hit,
  output logic [ID_BITS-1:0]         lk_rsp_id,
  output logic                       lk_rd_valid,
  output logic [DATA_BITS-1:0]       lk_rd_data,
  output logic [ID_BITS-1:0]         lk_rd_id,
  output logic                       lk_rd_last,

  // DRAIN
  output logic                       dr_valid,
  output logic [DATA_BITS-1:0]       dr_data,
  output logic [STRIPE_ID_BITS-1:0]  dr_stripe,
  output logic [7:0]                 dr_beat,
  output logic [31:0]                dr_flash_page,
  output logic [31:0]                dr_crc,
  output logic                       dr_crc_valid,
  output logic                       dr_last,
  input  logic                       dr_credit,
  input  logic                       dr_done_valid,
  input  logic [STRIPE_ID_BITS-1:0]  dr_done_stripe,
  input  logic                       dr_done_fail,

  // AHB-LITE
  input  logic                       hsel,
  input  logic [15:0]                haddr,
  input  logic [1:0]                 htrans,
  input  logic                       hwrite,
  input  logic [2:0]                 hsize,
  input  logic [31:0]                hwdata,
  input  logic                       hready,
  output logic [31:0]                hrdata,
  output logic                       hreadyout,
  output logic                       hresp,
  output logic                       irq
);

  localparam int QUEUE_DEPTH = 12;
  localparam int QUEUE_SKID_DEPTH = 2;
  localparam int QUEUE_INDEX_BITS = 4;

  // RESET SYNCHRONIZERS
  logic core_rst_n;
  logic ahb_rst_n;

  esu_reset_sync u_reset_sync (
    .clk(clk),
    .async_rst_n(rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  esu_reset_sync u_hreset_sync (
    .clk(hclk),
    .async_rst_n(hresetn),
    .test_mode(test_mode),
    .rst_n_out(ahb_rst_n)
  );

  // SLICE INTERFACE WIRES
  logic [SLICES-1:0]                 slice_init_done;
  logic                              chk_valid;
  logic [PAGE_BITS-1:0]              chk_page;
  logic [SLICES-1:0][SLOTS-1:0]      chk_match;
  logic                              lku_valid;
  logic [PAGE_BITS-1:0]              lku_page;
  logic [SLICES-1:0][SLOTS-1:0]      lku_match;
  logic [SLICES-1:0]                 ctl_valid;
  logic [1:0]                        ctl_op;
  logic [2:0]                        ctl_slot;
  logic [SLICES-1:0]                 wr_valid;
  logic [1:0]                        wr_op;
  logic [2:0]                        wr_slot;
  logic [BEAT_BITS-1:0]              wr_beat;
  logic [PAGE_BITS-1:0]              wr_page;
  logic [DATA_BITS-1:0]              wr_data;
  logic [MASK_BITS-1:0]              wr_mask;
  logic [SLICES-1:0]                 rd_valid;
  logic [2:0]                        rd_slot;
  logic [BEAT_BITS-1:0]              rd_line;
  logic                              rd_refill;
  logic [SLICES-1:0][1:0]            wr_credit;
  logic [SLICES-1:0]                 slice_hold;
  logic [SLICES-1:0]                 map_starved;
  logic [SLICES-1:0]                 seal_done_valid;
  logic [SLICES-1:0][2:0]            seal_done_slot;
  logic [SLICES-1:0]                 free_valid;
  logic [SLICES-1:0][2:0]            free_slot;
  logic [SLICES-1:0]                 rd_head_ready;
  logic [SLICES-1:0]                 rd_go;
  logic [SLICES-1:0][DATA_BITS-1:0]  rd_data;
  logic [SLICES-1:0]                 rd_data_valid;
  logic [SLICES-1:0]                 rd_data_last;
  logic [SLICES-1:0]                 drn_start;
  logic [2:0]                        drn_slot;
  logic [SLICES-1:0][2:0]            drn_count;
  logic [SLICES-1:0]                 drn_pop;
  logic [SLICES-1:0][DATA_BITS-1:0]  drn_data;
  logic [SLICES-1:0]                 drn_valid;
  logic [SLICES-1:0][BEAT_BITS-1:0]  drn_beat;
  logic [SLICES-1:0]                 drn_last;
  logic [SLICES-1:0][31:0]           drn_crc;
  logic                              bist_mode;
  logic                              bist_start;
  logic [SLICES-1:0]                 slice_bist_done;
  logic [SLICES-1:0][8:0]            slice_bist_fail;

  // EVICTION PORT
  logic                        ev_ready_next;
  logic                        ev_port_valid;
  logic [DATA_BITS-1:0]        ev_port_data;
  logic [MASK_BITS-1:0]        ev_port_mask;
  logic [PAGE_BITS-1:0]        ev_port_page;
  logic [PAGE_BITS-1:0]        ev_port_check_page;
  logic [BEAT_BITS-1:0]        ev_port_beat;
  logic                        ev_port_wt;
  logic [ID_BITS-1:0]          ev_port_id;
  logic                        ev_rsp_valid_next;
  logic                        ev_rsp_absorbed_next;
  logic [ID_BITS-1:0]          ev_rsp_id_next;

  esu_evict_port u_evict_port (
    .clk(clk),
    .rst_n(core_rst_n),
    .rst_n_pin(rst_n),
    .scan_en(scan_en),
    .ev_valid(ev_valid),
    .ev_data(ev_data),
    .ev_mask(ev_mask),
    .ev_page(ev_page),
    .ev_beat(ev_beat),
    .ev_wt(ev_wt),
    .ev_id(ev_id),
    .ev_ready(ev_ready),
    .ev_rsp_valid(ev_rsp_valid),
    .ev_rsp_absorbed(ev_rsp_absorbed),
    .ev_rsp_id(ev_rsp_id),
    .ready_next(ev_ready_next),
    .port_valid(ev_port_valid),
    .port_data(ev_port_data),
    .port_mask(ev_port_mask),
    .port_page(ev_port_page),
    .port_check_page(ev_port_check_page),
    .port_beat(ev_port_beat),
    .port_wt(ev_port_wt),
    .port_id(ev_port_id),
    .rsp_valid_next(ev_rsp_valid_next),
    .rsp_absorbed_next(ev_rsp_absorbed_next),
    .rsp_id_next(ev_rsp_id_next)
  );

  // LOOKUP PORT
  logic                        lk_ready_next;
  logic                        lk_ready_q;
  logic                        lk_port_valid;
  logic [PAGE_BITS-1:0]        lk_port_page;
  logic [BEAT_BITS-1:0]        lk_port_line;
  logic                        lk_port_refill;
  logic [ID_BITS-1:0]          lk_port_id;
  logic                        lk_rsp_valid_next;
  logic                        lk_rsp_hit_next;
  logic [ID_BITS-1:0]          lk_rsp_id_next;
  logic                        join_valid;
  logic [DATA_BITS-1:0]        join_data;
  logic                        join_last;
  logic [ID_BITS-1:0]          join_id;

  esu_lookup_port u_lookup_port (
    .clk(clk),
    .rst_n(core_rst_n),
    .rst_n_pin(rst_n),
    .scan_en(scan_en),
    .lk_valid(lk_valid),
    .lk_page(lk_page),
    .lk_line(lk_line),
    .lk_refill(lk_refill),
    .lk_id(lk_id),
    .lk_ready(lk_ready),
    .lk_rsp_valid(lk_rsp_valid),
    .lk_rsp_hit(lk_rsp_hit),
    .lk_rsp_id(lk_rsp_id),
    .lk_rd_valid(lk_rd_valid),
    .lk_rd_data(lk_rd_data),
    .lk_rd_id(lk_rd_id),
    .lk_rd_last(lk_rd_last),
    .ready_next(lk_ready_next),
    .ready_q(lk_ready_q),
    .port_valid(lk_port_valid),
    .port_page(lk_port_page),
    .port_line(lk_port_line),
    .port_refill(lk_port_refill),
    .port_id(lk_port_id),
    .rsp_valid_next(lk_rsp_valid_next),
    .rsp_hit_next(lk_rsp_hit_next),
    .rsp_id_next(lk_rsp_id_next),
    .rd_valid_next(join_valid),
    .rd_data_next(join_data),
    .rd_id_next(join_id),
    .rd_last_next(join_last)
  );

  // SLOT DECISION
  logic                        id_stall;
  logic                        next_page_waits;
  logic [QUEUE_INDEX_BITS-1:0] alloc_index;
  logic                        ctl_alloc_valid;
  logic [1:0]                  ctl_alloc_op;
  logic [4:0]                  ctl_alloc_slot;
  logic                        deliver_supersede;
  logic                        deliver_start;
  logic                        queue_room;
  logic                        queue_data_room;
  logic                        queue_empty;
  logic                        dec_valid;
  logic [QUEUE_INDEX_BITS-1:0] dec_index;
  logic                        dec_wr_valid;
  logic [1:0]                  dec_wr_op;
  logic [4:0]                  dec_wr_slot;
  logic                        dec_ctl_valid;
  logic [4:0]                  dec_ctl_slot;
  logic                        target_valid;
  logic [4:0]                  target_slot;
  logic                        page_done_valid;
  logic [4:0]                  page_done_slot;
  logic [PAGE_BITS-1:0]        page_done_page;
  logic                        join_slot_valid;
  logic [4:0]                  join_slot;
  logic [STRIPE_ID_BITS-1:0]   join_stripe;
  logic [1:0]                  join_pos;
  logic                        supersede_valid;
  logic [STRIPE_ID_BITS-1:0]   supersede_stripe;
  logic [1:0]                  supersede_pos;
  logic                        bist_hold;
  logic                        core_ready;
  logic                        all_free;
  logic [31:0]                 closed_mask;
  logic [31:0]                 sealed_mask;
  logic [31:0]                 member_mask;
  logic [31:0][STRIPE_ID_BITS-1:0] slot_stripe;
  logic [31:0][1:0]            slot_pos;
  logic [31:0]                 dead_lookup;
  logic [31:0]                 completed_mask;
  logic                        start_apply;
  logic [PAGE_BITS-1:0]        start_page;
  logic [4:0]                  start_slot;

  esu_decision #(
    .QUEUE_INDEX_BITS(QUEUE_INDEX_BITS)
  ) u_decision (
    .clk(clk),
    .rst_n(core_rst_n),
    .port_valid(ev_port_valid),
    .port_wt(ev_port_wt),
    .port_beat(ev_port_beat),
    .port_page(ev_port_page),
    .port_check_page(ev_port_check_page),
    .port_id(ev_port_id),
    .alloc_index(alloc_index),
    .chk_valid(chk_valid),
    .chk_page(chk_page),
    .chk_match(chk_match),
    .free_valid(free_valid),
    .free_slot(free_slot),
    .seal_done_valid(seal_done_valid),
    .seal_done_slot(seal_done_slot),
    .init_done(slice_init_done),
    .ctl_alloc_valid(ctl_alloc_valid),
    .ctl_alloc_op(ctl_alloc_op),
    .ctl_alloc_slot(ctl_alloc_slot),
    .deliver_supersede(deliver_supersede),
    .deliver_start(deliver_start),
    .queue_room(queue_room && queue_data_room),
    .dec_valid(dec_valid),
    .dec_index(dec_index),
    .dec_wr_valid(dec_wr_valid),
    .dec_wr_op(dec_wr_op),
    .dec_wr_slot(dec_wr_slot),
    .dec_ctl_valid(dec_ctl_valid),
    .dec_ctl_slot(dec_ctl_slot),
    .target_valid(target_valid),
    .target_slot(target_slot),
    .rsp_valid_next(ev_rsp_valid_next),
    .rsp_absorbed_next(ev_rsp_absorbed_next),
    .rsp_id_next(ev_rsp_id_next),
    .page_done_valid(page_done_valid),
    .page_done_slot(page_done_slot),
    .page_done_page(page_done_page),
    .join_valid(join_slot_valid),
    .join_slot(join_slot),
    .join_stripe(join_stripe),
    .join_pos(join_pos),
    .join_blocked(id_stall),
    .join_waits_next(next_page_waits),
    .supersede_valid(supersede_valid),
    .supersede_stripe(supersede_stripe),
    .supersede_pos(supersede_pos),
    .bist_hold(bist_hold),
    .ready_next(ev_ready_next),
    .core_ready(core_ready),
    .all_free(all_free),
    .closed_mask(closed_mask),
    .sealed_mask(sealed_mask),
    .member_mask(member_mask),
    .slot_stripe(slot_stripe),
    .slot_pos(slot_pos),
    .completed_mask(completed_mask),
    .dead_lookup(dead_lookup),
    .start_apply(start_apply),
    .start_page(start_page),
    .start_slot(start_slot)
  );

  // LOOKUP MERGE AND READ RETURN
  logic                        rd_set_valid;
  logic [QUEUE_INDEX_BITS-1:0] rd_set_index;
  logic                        rd_set_hit;
  logic [4:0]                  rd_set_slot;
  logic [BEAT_BITS-1:0]        rd_set_line;
  logic                        rd_set_refill;
  logic                        lookup_idle;

  esu_lookup #(
    .QUEUE_INDEX_BITS(QUEUE_INDEX_BITS)
  ) u_lookup (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .port_valid(lk_port_valid),
    .port_page(lk_port_page),
    .port_line(lk_port_line),
    .port_refill(lk_port_refill),
    .port_id(lk_port_id),
    .alloc_index(alloc_index),
    .ready_q(lk_ready_q),
    .ready_next(lk_ready_next),
    .lku_valid(lku_valid),
    .lku_page(lku_page),
    .lku_match(lku_match),
    .map_starved(map_starved),
    .dead_lookup(dead_lookup),
    .start_apply(start_apply),
    .start_page(start_page),
    .start_slot(start_slot),
    .rd_set_valid(rd_set_valid),
    .rd_set_index(rd_set_index),
    .rd_set_hit(rd_set_hit),
    .rd_set_slot(rd_set_slot),
    .rd_set_line(rd_set_line),
    .rd_set_refill(rd_set_refill),
    .rsp_valid_next(lk_rsp_valid_next),
    .rsp_hit_next(lk_rsp_hit_next),
    .rsp_id_next(lk_rsp_id_next),
    .rd_head_ready(rd_head_ready),
    .rd_go(rd_go),
    .rd_data(rd_data),
    .rd_data_valid(rd_data_valid),
    .rd_data_last(rd_data_last),
    .join_valid(join_valid),
    .join_data(join_data),
    .join_last(join_last),
    .join_id(join_id),
    .core_ready(core_ready),
    .bist_hold(bist_hold),
    .queue_room(queue_room),
    .idle(lookup_idle)
  );

  // ORDERED COMMAND QUEUE
  logic       seal_req;
  logic [4:0] seal_slot;
  logic       seal_ack;
  logic       release_req;
  logic [4:0] release_slot;
  logic       release_ack;

  esu_command_queue #(
    .DEPTH(QUEUE_DEPTH),
    .SKID_DEPTH(QUEUE_SKID_DEPTH),
    .INDEX_BITS(QUEUE_INDEX_BITS)
  ) u_command_queue (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .ev_valid(ev_port_valid),
    .ev_wt(ev_port_wt),
    .ev_beat(ev_port_beat),
    .ev_page(ev_port_page),
    .ev_data(ev_port_data),
    .ev_mask(ev_port_mask),
    .lk_valid(lk_port_valid),
    .alloc_index(alloc_index),
    .dec_valid(dec_valid),
    .dec_index(dec_index),
    .dec_wr_valid(dec_wr_valid),
    .dec_wr_op(dec_wr_op),
    .dec_wr_slot(dec_wr_slot),
    .dec_ctl_valid(dec_ctl_valid),
    .dec_ctl_slot(dec_ctl_slot),
    .target_valid(target_valid),
    .target_slot(target_slot),
    .rd_set_valid(rd_set_valid),
    .rd_set_index(rd_set_index),
    .rd_set_hit(rd_set_hit),
    .rd_set_slot(rd_set_slot),
    .rd_set_line(rd_set_line),
    .rd_set_refill(rd_set_refill),
    .seal_req(seal_req),
    .seal_slot(seal_slot),
    .seal_ack(seal_ack),
    .release_req(release_req),
    .release_slot(release_slot),
    .release_ack(release_ack),
    .ctl_alloc_valid(ctl_alloc_valid),
    .ctl_alloc_op(ctl_alloc_op),
    .ctl_alloc_slot(ctl_alloc_slot),
    .deliver_supersede(deliver_supersede),
    .deliver_start(deliver_start),
    .room(queue_room),
    .data_room(queue_data_room),
    .empty(queue_empty),
    .wr_credit(wr_credit),
    .hold(slice_hold),
    .ctl_valid(ctl_valid),
    .ctl_op(ctl_op),
    .ctl_slot(ctl_slot),
    .wr_valid(wr_valid),
    .wr_op(wr_op),
    .wr_slot(wr_slot),
    .wr_beat(wr_beat),
    .wr_page(wr_page),
    .wr_data(wr_data),
    .wr_mask(wr_mask),
    .rd_valid(rd_valid),
    .rd_slot(rd_slot),
    .rd_line(rd_line),
    .rd_refill(rd_refill)
  );

  // STRIPE ALLOCATOR
  logic [6:0]  release_count;
  logic [15:0] idle_time;
  logic        flush_pulse;
  logic        retry_pulse;
  logic [6:0]  alloc_count;
  logic        alloc_write_req;
  logic [8:0]  alloc_write_addr;
  logic [63:0] alloc_write_data;
  logic        alloc_write_ack;
  logic [6:0]  closed_count;
  logic        alloc_idle;

  esu_stripe_alloc u_stripe_alloc (
    .clk(clk),
    .rst_n(core_rst_n),
    .page_done_valid(page_done_valid),
    .page_done_slot(page_done_slot),
    .page_done_page(page_done_page),
    .page_beat(ev_port_valid && !ev_port_wt),
    .join_valid(join_slot_valid),
    .join_slot(join_slot),
    .join_stripe(join_stripe),
    .join_pos(join_pos),
    .release_count(release_count),
    .idle_time(idle_time),
    .flush_pulse(flush_pulse),
    .alloc_count(alloc_count),
    .id_stall(id_stall),
    .next_page_waits(next_page_waits),
    .write_req(alloc_write_req),
    .write_addr(alloc_write_addr),
    .write_data(alloc_write_data),
    .write_ack(alloc_write_ack),
    .closed_count(closed_count),
    .idle(alloc_idle)
  );

  // DRAIN ENGINE
  logic                      fifo_valid;
  logic [31:0]               fifo_page;
  logic                      fifo_pop;
  logic                      fifo_empty_stall;
  logic                      fail_valid;
  logic [STRIPE_ID_BITS-1:0] fail_stripe;
  logic                      meta_valid;
  logic [STRIPE_ID_BITS-1:0] meta_stripe;
  logic [1:0]                meta_pos;
  logic [31:0]               meta_flash_page;
  logic                      meta_stripe_last;
  logic                      credit_return;
  logic                      done_valid;
  logic [STRIPE_ID_BITS-1:0] done_stripe;
  logic                      done_fail;
  logic                      crc_valid;
  logic [1:0]                crc_pos;
  logic [31:0]               crc_value;
  logic                      crc_stripe_last;
  logic                      drain_write_req;
  logic [8:0]                drain_write_addr;
  logic [63:0]               drain_write_data;
  logic                      drain_write_ack;
  logic                      sent_req;
  logic [STRIPE_ID_BITS-1:0] sent_stripe;
  logic [31:0]               sent_flash_page;
  logic                      sent_ack;
  logic                      result_req;
  logic [STRIPE_ID_BITS-1:0] result_stripe;
  logic                      result_fail;
  logic                      result_ack;
  logic                      drain_idle;

  esu_drain_engine u_drain_engine (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .closed_count(closed_count),
    .member_mask(member_mask),
    .slot_stripe(slot_stripe),
    .slot_pos(slot_pos),
    .sealed_mask(sealed_mask),
    .closed_mask(closed_mask),
    .fifo_valid(fifo_valid),
    .fifo_page(fifo_page),
    .fifo_pop(fifo_pop),
    .fifo_empty_stall(fifo_empty_stall),
    .retry_pulse(retry_pulse),
    .fail_valid(fail_valid),
    .fail_stripe(fail_stripe),
    .bist_hold(bist_hold),
    .seal_req(seal_req),
    .seal_slot(seal_slot),
    .seal_ack(seal_ack),
    .release_req(release_req),
    .release_slot(release_slot),
    .release_ack(release_ack),
    .completed_mask(completed_mask),
    .drn_start(drn_start),
    .drn_slot(drn_slot),
    .drn_count(drn_count),
    .drn_pop(drn_pop),
    .meta_valid(meta_valid),
    .meta_stripe(meta_stripe),
    .meta_pos(meta_pos),
    .meta_flash_page(meta_flash_page),
    .meta_stripe_last(meta_stripe_last),
    .credit_return(credit_return),
    .done_valid(done_valid),
    .done_stripe(done_stripe),
    .done_fail(done_fail),
    .crc_valid(crc_valid),
    .crc_pos(crc_pos),
    .crc_value(crc_value),
    .crc_stripe_last(crc_stripe_last),
    .write_req(drain_write_req),
    .write_addr(drain_write_addr),
    .write_data(drain_write_data),
    .write_ack(drain_write_ack),
    .sent_req(sent_req),
    .sent_stripe(sent_stripe),
    .sent_flash_page(sent_flash_page),
    .sent_ack(sent_ack),
    .result_req(result_req),
    .result_stripe(result_stripe),
    .result_fail(result_fail),
    .result_ack(result_ack),
    .idle(drain_idle)
  );

  // DRAIN OUTPUT STAGE
  esu_drain_port u_drain_port (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .drn_data(drn_data),
    .drn_valid(drn_valid),
    .drn_beat(drn_beat),
    .drn_last(drn_last),
    .drn_crc(drn_crc),
    .meta_valid(meta_valid),
    .meta_stripe(meta_stripe),
    .meta_pos(meta_pos),
    .meta_flash_page(meta_flash_page),
    .meta_stripe_last(meta_stripe_last),
    .dr_valid(dr_valid),
    .dr_data(dr_data),
    .dr_stripe(dr_stripe),
    .dr_beat(dr_beat),
    .dr_flash_page(dr_flash_page),
    .dr_crc(dr_crc),
    .dr_crc_valid(dr_crc_valid),
    .dr_last(dr_last),
    .dr_credit(dr_credit),
    .dr_done_valid(dr_done_valid),
    .dr_done_stripe(dr_done_stripe),
    .dr_done_fail(dr_done_fail),
    .credit_return(credit_return),
    .done_valid(done_valid),
    .done_stripe(done_stripe),
    .done_fail(done_fail),
    .crc_valid(crc_valid),
    .crc_pos(crc_pos),
    .crc_value(crc_value),
    .crc_stripe_last(crc_stripe_last)
  );

  // STRIPE DIRECTORY
  logic        dir_req;
  logic [8:0]  dir_addr;
  logic        dir_ack;
  logic [63:0] dir_data;
  logic        dir_bist_ce;
  logic        dir_bist_we;
  logic [7:0]  dir_bist_addr;
  logic        dir_bist_wdata_bit;
  logic        dir_bist_expect_bit;
  logic        dir_bist_check;
  logic [1:0]  dir_bist_error;

  esu_directory u_directory (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .supersede_valid(supersede_valid),
    .supersede_stripe(supersede_stripe),
    .supersede_pos(supersede_pos),
    .alloc_req(alloc_write_req),
    .alloc_addr(alloc_write_addr),
    .alloc_data(alloc_write_data),
    .alloc_ack(alloc_write_ack),
    .drain_req(drain_write_req),
    .drain_addr(drain_write_addr),
    .drain_data(drain_write_data),
    .drain_ack(drain_write_ack),
    .sent_req(sent_req),
    .sent_stripe(sent_stripe),
    .sent_flash_page(sent_flash_page),
    .sent_ack(sent_ack),
    .result_req(result_req),
    .result_stripe(result_stripe),
    .result_fail(result_fail),
    .result_ack(result_ack),
    .dir_req(dir_req),
    .dir_addr(dir_addr),
    .dir_ack(dir_ack),
    .dir_data(dir_data),
    .bist_mode(bist_mode),
    .bist_ce(dir_bist_ce),
    .bist_we(dir_bist_we),
    .bist_addr(dir_bist_addr),
    .bist_wdata_bit(dir_bist_wdata_bit),
    .bist_expect_bit(dir_bist_expect_bit),
    .bist_check(dir_bist_check),
    .bist_error(dir_bist_error)
  );

  // CORE STATUS
  // Levels read on hclk leave from flops with no logic behind them. STATUS.CORE_IDLE also stays low
  // from an accepted BIST start until the next core reset. The BIST controller's own idle level leaves
  // that term out, so that a start after a finished run is still accepted.
  logic [4:0] quiet_count;
  logic       core_quiet;
  logic       core_ready_q;
  logic       core_idle_q;
  logic       bist_idle_q;
  logic       id_stall_q;

  assign core_quiet = core_ready && quiet_count == 5'd16 && all_free && queue_empty
                      && alloc_idle && drain_idle && lookup_idle;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      quiet_count <= '0;
      core_ready_q <= 1'b0;
      core_idle_q <= 1'b0;
      bist_idle_q <= 1'b0;
      id_stall_q <= 1'b0;
    end else begin
      if (ev_port_valid || lk_port_valid || done_valid) begin
        quiet_count <= '0;
      end else if (quiet_count != 5'd16) begin
        quiet_count <= quiet_count + 5'd1;
      end
      core_ready_q <= core_ready;
      core_idle_q <= core_quiet && !bist_hold;
      bist_idle_q <= core_quiet;
      id_stall_q <= id_stall;
    end
  end

  // CONTROL BLOCK
  logic        bist_request;
  logic        bist_accept;
  logic        bist_busy;
  logic        bist_end;
  logic [37:0] bist_fail;

  esu_regs u_regs (
    .hclk(hclk),
    .hresetn(hresetn),
    .hrst_n(ahb_rst_n),
    .clk(clk),
    .rst_n(rst_n),
    .core_rst_n(core_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .irq(irq),
    .idle_time(idle_time),
    .release_count(release_count),
    .alloc_count(alloc_count),
    .flush_pulse(flush_pulse),
    .retry_pulse(retry_pulse),
    .core_ready(core_ready_q),
    .core_idle(core_idle_q),
    .id_stall(id_stall_q),
    .fifo_empty_stall(fifo_empty_stall),
    .fail_valid(fail_valid),
    .fail_stripe(fail_stripe),
    .fifo_valid(fifo_valid),
    .fifo_page(fifo_page),
    .fifo_pop(fifo_pop),
    .dir_req(dir_req),
    .dir_addr(dir_addr),
    .dir_ack(dir_ack),
    .dir_data(dir_data),
    .bist_request(bist_request),
    .bist_accept(bist_accept),
    .bist_busy(bist_busy),
    .bist_end(bist_end),
    .bist_fail(bist_fail)
  );

  // MEMORY BIST
  esu_mbist u_mbist (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .bist_request(bist_request),
    .core_idle(bist_idle_q),
    .bist_hold(bist_hold),
    .bist_mode(bist_mode),
    .bist_start(bist_start),
    .slice_bist_done(slice_bist_done),
    .slice_bist_fail(slice_bist_fail),
    .dir_bist_ce(dir_bist_ce),
    .dir_bist_we(dir_bist_we),
    .dir_bist_addr(dir_bist_addr),
    .dir_bist_wdata_bit(dir_bist_wdata_bit),
    .dir_bist_expect_bit(dir_bist_expect_bit),
    .dir_bist_check(dir_bist_check),
    .dir_bist_error(dir_bist_error),
    .bist_accept(bist_accept),
    .bist_busy(bist_busy),
    .bist_end(bist_end),
    .bist_fail(bist_fail)
  );

  // SLICES
  esu_slice u_slice0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[7:0]),
    .scan_out(scan_out[7:0]),
    .init_done(slice_init_done[0]),
    .chk_valid(chk_valid),
    .chk_page(chk_page),
    .chk_match(chk_match[0]),
    .lku_valid(lku_valid),
    .lku_page(lku_page),
    .lku_match(lku_match[0]),
    .ctl_valid(ctl_valid[0]),
    .ctl_op(ctl_op),
    .ctl_slot(ctl_slot),
    .wr_valid(wr_valid[0]),
    .wr_op(wr_op),
    .wr_slot(wr_slot),
    .wr_beat(wr_beat),
    .wr_page(wr_page),
    .wr_data(wr_data),
    .wr_mask(wr_mask),
    .rd_valid(rd_valid[0]),
    .rd_slot(rd_slot),
    .rd_line(rd_line),
    .rd_refill(rd_refill),
    .wr_credit(wr_credit[0]),
    .hold(slice_hold[0]),
    .map_starved(map_starved[0]),
    .seal_done_valid(seal_done_valid[0]),
    .seal_done_slot(seal_done_slot[0]),
    .free_valid(free_valid[0]),
    .free_slot(free_slot[0]),
    .rd_head_ready(rd_head_ready[0]),
    .rd_go(rd_go[0]),
    .rd_data(rd_data[0]),
    .rd_data_valid(rd_data_valid[0]),
    .rd_data_last(rd_data_last[0]),
    .drn_start(drn_start[0]),
    .drn_slot(drn_slot),
    .drn_count(drn_count[0]),
    .drn_pop(drn_pop[0]),
    .drn_data(drn_data[0]),
    .drn_valid(drn_valid[0]),
    .drn_beat(drn_beat[0]),
    .drn_last(drn_last[0]),
    .drn_crc(drn_crc[0]),
    .bist_mode(bist_mode),
    .bist_start(bist_start),
    .bist_done(slice_bist_done[0]),
    .bist_fail(slice_bist_fail[0])
  );

  esu_slice u_slice1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[15:8]),
    .scan_out(scan_out[15:8]),
    .init_done(slice_init_done[1]),
    .chk_valid(chk_valid),
    .chk_page(chk_page),
    .chk_match(chk_match[1]),
    .lku_valid(lku_valid),
    .lku_page(lku_page),
    .lku_match(lku_match[1]),
    .ctl_valid(ctl_valid[1]),
    .ctl_op(ctl_op),
    .ctl_slot(ctl_slot),
    .wr_valid(wr_valid[1]),
    .wr_op(wr_op),
    .wr_slot(wr_slot),
    .wr_beat(wr_beat),
    .wr_page(wr_page),
    .wr_data(wr_data),
    .wr_mask(wr_mask),
    .rd_valid(rd_valid[1]),
    .rd_slot(rd_slot),
    .rd_line(rd_line),
    .rd_refill(rd_refill),
    .wr_credit(wr_credit[1]),
    .hold(slice_hold[1]),
    .map_starved(map_starved[1]),
    .seal_done_valid(seal_done_valid[1]),
    .seal_done_slot(seal_done_slot[1]),
    .free_valid(free_valid[1]),
    .free_slot(free_slot[1]),
    .rd_head_ready(rd_head_ready[1]),
    .rd_go(rd_go[1]),
    .rd_data(rd_data[1]),
    .rd_data_valid(rd_data_valid[1]),
    .rd_data_last(rd_data_last[1]),
    .drn_start(drn_start[1]),
    .drn_slot(drn_slot),
    .drn_count(drn_count[1]),
    .drn_pop(drn_pop[1]),
    .drn_data(drn_data[1]),
    .drn_valid(drn_valid[1]),
    .drn_beat(drn_beat[1]),
    .drn_last(drn_last[1]),
    .drn_crc(drn_crc[1]),
    .bist_mode(bist_mode),
    .bist_start(bist_start),
    .bist_done(slice_bist_done[1]),
    .bist_fail(slice_bist_fail[1])
  );

  esu_slice u_slice2 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[23:16]),
    .scan_out(scan_out[23:16]),
    .init_done(slice_init_done[2]),
    .chk_valid(chk_valid),
    .chk_page(chk_page),
    .chk_match(chk_match[2]),
    .lku_valid(lku_valid),
    .lku_page(lku_page),
    .lku_match(lku_match[2]),
    .ctl_valid(ctl_valid[2]),
    .ctl_op(ctl_op),
    .ctl_slot(ctl_slot),
    .wr_valid(wr_valid[2]),
    .wr_op(wr_op),
    .wr_slot(wr_slot),
    .wr_beat(wr_beat),
    .wr_page(wr_page),
    .wr_data(wr_data),
    .wr_mask(wr_mask),
    .rd_valid(rd_valid[2]),
    .rd_slot(rd_slot),
    .rd_line(rd_line),
    .rd_refill(rd_refill),
    .wr_credit(wr_credit[2]),
    .hold(slice_hold[2]),
    .map_starved(map_starved[2]),
    .seal_done_valid(seal_done_valid[2]),
    .seal_done_slot(seal_done_slot[2]),
    .free_valid(free_valid[2]),
    .free_slot(free_slot[2]),
    .rd_head_ready(rd_head_ready[2]),
    .rd_go(rd_go[2]),
    .rd_data(rd_data[2]),
    .rd_data_valid(rd_data_valid[2]),
    .rd_data_last(rd_data_last[2]),
    .drn_start(drn_start[2]),
    .drn_slot(drn_slot),
    .drn_count(drn_count[2]),
    .drn_pop(drn_pop[2]),
    .drn_data(drn_data[2]),
    .drn_valid(drn_valid[2]),
    .drn_beat(drn_beat[2]),
    .drn_last(drn_last[2]),
    .drn_crc(drn_crc[2]),
    .bist_mode(bist_mode),
    .bist_start(bist_start),
    .bist_done(slice_bist_done[2]),
    .bist_fail(slice_bist_fail[2])
  );

  esu_slice u_slice3 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[31:24]),
    .scan_out(scan_out[31:24]),
    .init_done(slice_init_done[3]),
    .chk_valid(chk_valid),
    .chk_page(chk_page),
    .chk_match(chk_match[3]),
    .lku_valid(lku_valid),
    .lku_page(lku_page),
    .lku_match(lku_match[3]),
    .ctl_valid(ctl_valid[3]),
    .ctl_op(ctl_op),
    .ctl_slot(ctl_slot),
    .wr_valid(wr_valid[3]),
    .wr_op(wr_op),
    .wr_slot(wr_slot),
    .wr_beat(wr_beat),
    .wr_page(wr_page),
    .wr_data(wr_data),
    .wr_mask(wr_mask),
    .rd_valid(rd_valid[3]),
    .rd_slot(rd_slot),
    .rd_line(rd_line),
    .rd_refill(rd_refill),
    .wr_credit(wr_credit[3]),
    .hold(slice_hold[3]),
    .map_starved(map_starved[3]),
    .seal_done_valid(seal_done_valid[3]),
    .seal_done_slot(seal_done_slot[3]),
    .free_valid(free_valid[3]),
    .free_slot(free_slot[3]),
    .rd_head_ready(rd_head_ready[3]),
    .rd_go(rd_go[3]),
    .rd_data(rd_data[3]),
    .rd_data_valid(rd_data_valid[3]),
    .rd_data_last(rd_data_last[3]),
    .drn_start(drn_start[3]),
    .drn_slot(drn_slot),
    .drn_count(drn_count[3]),
    .drn_pop(drn_pop[3]),
    .drn_data(drn_data[3]),
    .drn_valid(drn_valid[3]),
    .drn_beat(drn_beat[3]),
    .drn_last(drn_last[3]),
    .drn_crc(drn_crc[3]),
    .bist_mode(bist_mode),
    .bist_start(bist_start),
    .bist_done(slice_bist_done[3]),
    .bist_fail(slice_bist_fail[3])
  );

  // Top chains are stitched after synthesis, so their scan inputs have no load in RTL
  assign scan_out[SCAN_CHAINS-1:SLICES*SLICE_SCAN_CHAINS] = '0;

endmodule
