`timescale 1ns/1ps
module tmb_host
  import tmb_pkg::*;
  import tmb_tb_pkg::*;
(
  input  logic                clk_pcie,
  input  logic                rst_pcie_n,
  input  logic                ats_tx_valid,
  output logic                ats_tx_ready,
  input  logic [ATS_BITS-1:0] ats_tx_data,
  output logic                ats_rx_valid,
  input  logic                ats_rx_ready,
  output logic [ATS_BITS-1:0] ats_rx_data
);

  Rng rng;
  logic offer;
  logic offer_in_reset;
  int reset_edges;

  assign ats_rx_valid = offer && (rst_pcie_n || offer_in_reset);

  initial begin
    rng = new(64'(seed) * 64'd7 + 64'd3);
    offer = 1'b0;
    offer_in_reset = 1'b0;
    reset_edges = 0;
    ats_tx_ready = 1'b0;
    ats_rx_data = '0;
  end

  // PAGE POLICY DRAWN ONCE PER PAGE
  function automatic PagePolicy draw_policy(page_key_t page_key);
    PagePolicy policy;
    int draw;
    if (page_policy.exists(page_key)) return page_policy[page_key];
    policy = new();
    draw = rng.range(0, 99);
    if (draw < host_fault_percent) begin
      case (rng.range(0, 5))
        0: policy.result = 1;
        1: policy.result = 2;
        2: policy.grant = 4'b1110;
        3: policy.grant = 4'b0001;
        4: policy.grant = 4'b1011;
        default: policy.grant = {rng.range(0, 7) == 0 ? 3'b000 : 3'(rng.range(0, 7)), 1'b1};
      endcase
    end else if (draw < host_fault_percent + host_drop_percent) begin
      policy.answer = ANSWER_DROP;
    end else if (draw < host_fault_percent + host_drop_percent + host_late_percent) begin
      policy.answer = ANSWER_LATE;
      policy.late_cycles = host_late_cycles;
    end
    page_policy[page_key] = policy;
    return policy;
  endfunction

  // MESSAGES FROM THE BLOCK
  task automatic take_tx(bit [ATS_BITS-1:0] data);
    HostRequest request;
    PagePolicy policy;
    page_key_t page_key;
    if (data[1:0] == ATS_TX_REQUEST) begin
      request = new();
      request.tag = int'(data[2 +: 6]);
      request.key = key_of(data[11 +: PASID_BITS], data[31 +: VPAGE_BITS], data[8 +: ACCESS_BITS]);
      page_key = request.key[ACCESS_BITS +: PASID_BITS+VPAGE_BITS];
      if (!page_version.exists(page_key)) page_version[page_key] = 0;
      request.version = page_version[page_key];
      policy = draw_policy(page_key);
      request.answer = policy.answer;
      request.result = policy.result;
      request.grant = policy.grant;
      request.received = pcie_cycle;
      request.due = pcie_cycle + rng.range(host_latency_min, host_latency_max);
      if (policy.answer == ANSWER_LATE) request.due = pcie_cycle + policy.late_cycles;
      host_pending.push_back(request);
      host_requests++;
      if (!host_requests_by_key.exists(request.key)) host_requests_by_key[request.key] = 0;
      host_requests_by_key[request.key]++;
    end else if (data[1:0] == ATS_TX_INV_DONE) begin
      host_itag_busy[data[2 +: 5]] = 1'b0;
      host_inv_done++;
    end
  endtask

  // NEXT MESSAGE TO THE BLOCK
  function automatic bit next_message(output bit [ATS_BITS-1:0] message);
    HostInvalidation inv;
    int itag;
    int best;

    if (host_raw_queue.size() > 0) begin
      message = host_raw_queue.pop_front();
      return 1;
    end

    if (host_inv_queue.size() > 0 && host_inv_queue[0].not_before <= pcie_cycle && host_itag_busy != '1) begin
      inv = host_inv_queue.pop_front();
      itag = rng.range(0, 31);
      while (host_itag_busy[itag]) itag = (itag + 1) % 32;
      host_itag_busy[itag] = 1'b1;
      foreach (page_version[page_key]) begin
        if (span_covers(inv.pasid_valid, inv.pasid, inv.page, inv.span,
                        page_key[VPAGE_BITS +: PASID_BITS], page_key[0 +: VPAGE_BITS])) begin
          page_version[page_key]++;
        end
      end
      message = invalidation_message(itag, inv.requester, inv.pasid_valid, inv.pasid, inv.page, inv.span);
      host_inv_sent++;
      return 1;
    end

    best = -1;
    for (int i = host_pending.size() - 1; i >= 0; i--) begin
      if (host_pending[i].answer == ANSWER_DROP && host_pending[i].due <= pcie_cycle) begin
        host_pending.delete(i);
      end
    end
    foreach (host_pending[i]) begin
      if ((host_pending[i].answer == ANSWER_NORMAL || host_pending[i].answer == ANSWER_LATE)
          && host_pending[i].due <= pcie_cycle
          && (best < 0 || host_pending[i].due < host_pending[best].due)) best = i;
    end
    if (best >= 0) begin
      message = completion_message(host_pending[best].tag, host_pending[best].result, host_pending[best].grant,
                                   ppage_of(host_pending[best].key[ACCESS_BITS +: PASID_BITS+VPAGE_BITS],
                                            host_pending[best].version));
      host_pending.delete(best);
      return 1;
    end
    return 0;
  endfunction

  always @(posedge clk_pcie) begin
    bit [ATS_BITS-1:0] message;
    bit ready;

    ready = host_tx_pattern.step(rng);
    ats_tx_ready <= ready;

    // A message that leaves while the link is in reset is lost with it
    if (ats_tx_valid && ats_tx_ready && rst_pcie_n) take_tx(ats_tx_data);

    if (!rst_pcie_n) begin
      reset_edges++;

      // THE LINK FORGETS WHAT WAS IN FLIGHT
      if (reset_edges == 1) begin
        host_itag_busy = '0;
        if (!host_keep_after_reset) host_pending.delete();
        offer <= 1'b0;
        offer_in_reset <= 1'b0;
      end

      // OFFER THE NEXT MESSAGE WHILE STILL IN RESET
      if (reset_edges == LIVE_EDGES + 1 && next_message(message)) begin
        ats_rx_data <= message;
        offer <= 1'b1;
        offer_in_reset <= 1'b1;
      end
    end else begin
      reset_edges = 0;
      if (ats_rx_valid && !ats_rx_ready) begin
        // an offered message is held until taken
      end else if (next_message(message)) begin
        ats_rx_data <= message;
        offer <= 1'b1;
      end else begin
        message = {rng.next(), rng.next()};
        ats_rx_data <= message;
        offer <= 1'b0;
      end
    end
  end

endmodule
