// ==================================================================
// latency_monitor.svh
// Latency monitors included into a copy of the testbench
// ==================================================================

  // Values are sampled at the falling core clock edge, after every
  // register and gated register has settled from the rising edge. edge_n
  // is the index of the last rising edge, so a register seen changed at
  // this sample changed at edge edge_n, and a comb signal seen high is
  // acted on at edge edge_n + 1.
  longint edge_n = 0;
  always @(posedge dut.core_clk) edge_n <= edge_n + 1;

  localparam int KINDS = 17;
  localparam int K_SYMBOL = 0, K_OVERFLOW = 1, K_INCOMPLETE = 2, K_RECDROP_DET = 3,
                 K_RECDROP_TRS = 4, K_ACTIVE_REF = 5, K_ACTIVE_APPLY = 6, K_PINNED = 7,
                 K_BUSY = 8, K_TRS_REC = 9, K_DET_REC = 10, K_DET_UPDATE = 11,
                 K_PEND = 12, K_TRS_WAIT = 13, K_SLOT_END = 14, K_UNEXPLAINED = 15, K_HANDOVER = 16;
  string  kind_name [KINDS] = '{"SYMBOL_DROPS", "OCCASION_OVERFLOWS", "INCOMPLETE_OCCASIONS",
                                "RECORD_DROPS(detector)", "RECORD_DROPS(TRS)", "ACTIVE/VALID(update)",
                                "ACTIVE/VALID(apply)", "PINNED", "BUSY(core ack)", "TRS record",
                                "detector record", "detector update", "pend_valid fall",
                                "TRS header wait", "slot ends", "unexplained change", "chstore queued"};
  longint lat_max  [KINDS];
  longint lat_min  [KINDS];
  longint lat_n    [KINDS];
  longint lat_edge [KINDS];

  initial
    for (int i = 0; i < KINDS; i++) begin
      lat_max[i] = -1;
      lat_min[i] = 1 << 30;
      lat_n[i]   = 0;
      lat_edge[i] = 0;
    end

  function automatic void note(input int kind, input longint latency);
    lat_n[kind]++;
    if (latency > lat_max[kind]) begin
      lat_max[kind]  = latency;
      lat_edge[kind] = edge_n;
    end
    if (latency < lat_min[kind])
      lat_min[kind] = latency;
  endfunction

  // slot end bookkeeping
  longint se_last = -1;
  int     se_type = 0;
  longint se_of_det = -1;
  longint se_of_trs = -1;
  longint se_of_buffer [2];
  longint beat_queue [$];
  longint drop_queue [$];
  longint incomplete_due [$];
  longint incomplete_se [$];
  longint recdrop_due [$];
  longint recdrop_se [$];
  int     recdrop_kind [$];

  // previous samples
  logic [15:0] prev_symbol, prev_overflow, prev_incomplete, prev_record;
  logic [2:0]  prev_act;
  logic        prev_act_valid, prev_auto, prev_ack, prev_pend;
  logic [3:0]  prev_det_state;
  logic        prev_apply, prev_apply_slot_end;
  longint      prev_apply_se;
  longint      trs_send_edge = -1;
  logic        prev_trs_send;
  longint      det_rec_start_se = -1;
  int          trs_blocked_det, trs_blocked_rank;
  bit          primed = 0;
  longint      rank_header_edge = -1000000;

  longint pending_overflow_edge [$];

  always @(negedge dut.core_clk) begin
    if (!dut.core_rst_n) begin
      beat_queue.delete();
      drop_queue.delete();
      incomplete_due.delete();
      incomplete_se.delete();
      recdrop_due.delete();
      recdrop_se.delete();
      recdrop_kind.delete();
      pending_overflow_edge.delete();
      se_last   = -1;
      se_of_det = -1;
      se_of_trs = -1;
      trs_send_edge = -1;
      primed = 0;
    end else begin
      // ------------------------------------------------------------
      // Causes at the ingress
      // ------------------------------------------------------------

      // slot end decided in this cycle; end13 means the beat was one edge earlier
      if (dut.u_ingress.slot_end) begin
        se_last = dut.u_ingress.end13_q ? edge_n - 1 : edge_n;
        se_type = dut.u_ingress.end13_q ? 1 : dut.u_ingress.idle_hit ? 3 : 2;
        note(K_SLOT_END, 0);
      end

      // first beats in order, for the occasion claim
      if (dut.u_ingress.first)
        beat_queue.push_back(edge_n);

      // a symbol that will count as dropped
      if (dut.u_ingress.close & ~dut.u_ingress.good)
        drop_queue.push_back(edge_n);

      // ------------------------------------------------------------
      // Despreader claim and chstore
      // ------------------------------------------------------------

      if (dut.u_despreader.in_valid & dut.u_despreader.in_first) begin
        longint beat_edge;
        beat_edge = beat_queue.size() > 0 ? beat_queue.pop_front() : -1;
        if (dut.u_chstore.occ_claim & ~dut.u_chstore.free0 & ~dut.u_chstore.free1)
          pending_overflow_edge.push_back(beat_edge);
      end

      // occasion queued for the rank engine
      if ((dut.u_chstore.next0 == 3'd3 && dut.u_chstore.state0 != 3'd3) || (dut.u_chstore.next1 == 3'd3 && dut.u_chstore.state1 != 3'd3))
        note(K_HANDOVER, edge_n + 1 - se_last);

      if (dut.u_chstore.desc_load0)
        se_of_buffer[0] = se_last;
      if (dut.u_chstore.desc_load1)
        se_of_buffer[1] = se_last;

      if (dut.u_chstore.drop_incomplete) begin
        longint se;
        if (dut.u_chstore.det_done & dut.u_chstore.waiting0)
          se = se_of_buffer[0];
        else if (dut.u_chstore.det_done & dut.u_chstore.waiting1)
          se = se_of_buffer[1];
        else
          se = se_last;
        incomplete_due.push_back(edge_n + 2);
        incomplete_se.push_back(se);
      end

      // ------------------------------------------------------------
      // Detector and TRS slot ends
      // ------------------------------------------------------------

      if (dut.u_detector.lane_slot_end) begin
        if (dut.u_detector.state != 4'd0)
          $display("LA NOTE detector not idle at its slot end, edge %0d", edge_n);
        se_of_det = se_last;
      end

      if (dut.u_trs.record_go & (dut.u_trs.rec_state == 2'd0))
        se_of_trs = se_last;

      // detector update at the edge leaving REF3
      if (dut.u_detector.state == 4'd6)
        note(K_DET_UPDATE, edge_n + 1 - se_of_det);

      // ------------------------------------------------------------
      // Result FIFO
      // ------------------------------------------------------------

      if (dut.u_report.header & dut.u_report.head_drop) begin
        $display("LA drop %s header at edge %0d, count %0d skid %0d, slot end %0d", dut.u_report.take_detector ? "detector" : dut.u_report.take_trs ? "TRS" : "rank", edge_n + 1, dut.u_report.count, dut.u_report.skid_valid, se_last);
        recdrop_due.push_back(edge_n + 2);
        recdrop_se.push_back(dut.u_report.take_detector ? se_of_det : se_of_trs);
        recdrop_kind.push_back(dut.u_report.take_detector ? K_RECDROP_DET : K_RECDROP_TRS);
        if (dut.u_report.take_trs)
          note(K_TRS_REC, edge_n + 1 - se_of_trs);
      end

      if (dut.u_report.write & dut.u_report.write_last & (dut.u_report.source == 2'd2))
        note(K_TRS_REC, edge_n + 1 - se_of_trs);

      if (dut.u_report.header & ~dut.u_report.head_drop & $test$plusargs("la_headers"))
        $display("LA header %0d at edge %0d, count %0d, slot end %0d", dut.u_report.take_detector ? 2 : dut.u_report.take_trs ? 3 : 1, edge_n + 1, dut.u_report.count, se_last);
      if (dut.u_report.write & dut.u_report.write_last & (dut.u_report.source == 2'd1))
        note(K_DET_REC, edge_n + 1 - se_of_det);

      // cycles the TRS header waits, and for whom
      if (dut.u_trs.trsrec_valid & (dut.u_trs.rec_count == 5'd0) & ~dut.u_report.take_trs) begin
        if ((dut.u_report.source == 2'd1) | dut.u_report.take_detector)
          trs_blocked_det++;
        else
          trs_blocked_rank++;
      end
      if (dut.u_trs.trsrec_valid & (dut.u_trs.rec_count == 5'd0) & ~prev_trs_send)
        trs_send_edge = edge_n;
      if (dut.u_report.take_trs) begin
        note(K_TRS_WAIT, edge_n - trs_send_edge);
        $display("LA TRS send at edge %0d (slot end %0d), last rank header %0d cycles before", trs_send_edge, se_of_trs, trs_send_edge - rank_header_edge);
      end
      if (dut.u_report.take_rank) begin
        rank_header_edge = edge_n;
        if ($test$plusargs("la_rank")) $display("LA rank header edge %0d, slot end %0d", edge_n, se_last);
      end
      prev_trs_send = dut.u_trs.trsrec_valid & (dut.u_trs.rec_count == 5'd0);

      // ------------------------------------------------------------
      // Counter and status registers
      // ------------------------------------------------------------

      if (primed) begin
        if (dut.u_cfg_sync.symbol_drops == prev_symbol + 16'd1) begin
          longint cause;
          cause = drop_queue.size() > 0 ? drop_queue.pop_front() : -1;
          if (cause < 0) note(K_UNEXPLAINED, 0);
          else note(K_SYMBOL, edge_n - cause);
        end

        if (dut.u_cfg_sync.occasion_overflows == prev_overflow + 16'd1) begin
          longint cause;
          cause = pending_overflow_edge.size() > 0 ? pending_overflow_edge.pop_front() : -1;
          if (cause < 0) note(K_UNEXPLAINED, 0);
          else note(K_OVERFLOW, edge_n - cause);
        end

        if (dut.u_cfg_sync.incomplete_occasions == prev_incomplete + 16'd1) begin
          if (incomplete_due.size() == 0 || incomplete_due[0] != edge_n) begin
            $display("LA NOTE incomplete count without its decision, edge %0d", edge_n);
            note(K_UNEXPLAINED, 0);
          end else begin
            void'(incomplete_due.pop_front());
            note(K_INCOMPLETE, edge_n - incomplete_se.pop_front());
          end
        end

        if (dut.u_cfg_sync.record_drops == prev_record + 16'd1) begin
          if (recdrop_due.size() == 0 || recdrop_due[0] != edge_n) begin
            $display("LA NOTE record drop count without its drop, edge %0d", edge_n);
            note(K_UNEXPLAINED, 0);
          end else begin
            void'(recdrop_due.pop_front());
            note(recdrop_kind.pop_front(), edge_n - recdrop_se.pop_front());
          end
        end

        // active candidate and valid as sent in the snapshot
        if ({dut.u_detector.act_valid, dut.u_detector.act_cand} != {prev_act_valid, prev_act}) begin
          if (prev_det_state == 4'd6)
            note(K_ACTIVE_REF, edge_n - se_of_det);
          else if (prev_apply & prev_apply_slot_end)
            note(K_ACTIVE_APPLY, edge_n - prev_apply_se);
          else if (!prev_apply) begin
            $display("LA NOTE active change with no cause, edge %0d", edge_n);
            note(K_UNEXPLAINED, 0);
          end
        end

        if (dut.u_cfg_sync.cfg_auto != prev_auto) begin
          if (prev_apply & prev_apply_slot_end)
            note(K_PINNED, edge_n - prev_apply_se);
          else if (!prev_apply) begin
            $display("LA NOTE pinned change with no apply, edge %0d", edge_n);
            note(K_UNEXPLAINED, 0);
          end
        end

        if (dut.u_cfg_sync.ack_q & ~prev_ack & prev_apply & prev_apply_slot_end)
          note(K_BUSY, edge_n - prev_apply_se);
        if (~dut.u_cfg_sync.pend_valid_q & prev_pend & prev_apply & prev_apply_slot_end)
          note(K_PEND, edge_n - prev_apply_se);
      end

      primed          = 1;
      prev_symbol     = dut.u_cfg_sync.symbol_drops;
      prev_overflow   = dut.u_cfg_sync.occasion_overflows;
      prev_incomplete = dut.u_cfg_sync.incomplete_occasions;
      prev_record     = dut.u_cfg_sync.record_drops;
      prev_act        = dut.u_detector.act_cand;
      prev_act_valid  = dut.u_detector.act_valid;
      prev_auto       = dut.u_cfg_sync.cfg_auto;
      prev_ack        = dut.u_cfg_sync.ack_q;
      prev_pend       = dut.u_cfg_sync.pend_valid_q;
      prev_det_state  = dut.u_detector.state;
      prev_apply      = dut.u_cfg_sync.apply;
      prev_apply_slot_end = dut.u_cfg_sync.bt_slot_end;
      prev_apply_se   = se_last;
    end
  end

  final begin
    $display("LA run %s", test_name);
    for (int i = 0; i < KINDS; i++)
      $display("LA %-24s n=%0d min=%0d max=%0d (edge %0d)", kind_name[i], lat_n[i],
               lat_n[i] ? lat_min[i] : 0, lat_max[i], lat_edge[i]);
    $display("LA TRS header waits: behind detector %0d cycles, behind rank %0d cycles",
             trs_blocked_det, trs_blocked_rank);
    $display("LA queues left: drops %0d, overflows %0d, incomplete %0d, record drops %0d",
             drop_queue.size(), pending_overflow_edge.size(), incomplete_due.size(), recdrop_due.size());
  end
