`timescale 1ns/1ps
module tmb_tb;
  import tmb_pkg::*;
  import tmb_tb_pkg::*;
  import tmb_model_pkg::*;

  // PORTS
  logic                       clk_core;
  logic                       clk_pcie;
  logic                       rst_core_n;
  logic                       rst_pcie_n;
  logic                       ing_valid;
  logic                       ing_ready;
  logic [BEAT_BITS-1:0]       ing_data;
  logic [ING_HDR_BITS-1:0]    ing_hdr;
  logic                       ing_last;
  logic                       egr_valid;
  logic                       egr_ready;
  logic [BEAT_BITS-1:0]       egr_data;
  logic [EGR_HDR_BITS-1:0]    egr_hdr;
  logic                       egr_last;
  logic                       ats_tx_valid;
  logic                       ats_tx_ready;
  logic [ATS_BITS-1:0]        ats_tx_data;
  logic                       ats_rx_valid;
  logic                       ats_rx_ready;
  logic [ATS_BITS-1:0]        ats_rx_data;
  logic                       scan_en;
  logic                       scan_mode;
  logic [SCAN_CHAINS-1:0]     scan_in;
  logic [SCAN_CHAINS-1:0]     scan_out;

  tmb_top dut (
    .clk_core     (clk_core),
    .clk_pcie     (clk_pcie),
    .rst_core_n   (rst_core_n),
    .rst_pcie_n   (rst_pcie_n),
    .ing_valid    (ing_valid),
    .ing_ready    (ing_ready),
    .ing_data     (ing_data),
    .ing_hdr      (ing_hdr),
    .ing_last     (ing_last),
    .egr_valid    (egr_valid),
    .egr_ready    (egr_ready),
    .egr_data     (egr_data),
    .egr_hdr      (egr_hdr),
    .egr_last     (egr_last),
    .ats_tx_valid (ats_tx_valid),
    .ats_tx_ready (ats_tx_ready),
    .ats_tx_data  (ats_tx_data),
    .ats_rx_valid (ats_rx_valid),
    .ats_rx_ready (ats_rx_ready),
    .ats_rx_data  (ats_rx_data),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  tmb_source source (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .ing_valid  (ing_valid),
    .ing_ready  (ing_ready),
    .ing_data   (ing_data),
    .ing_hdr    (ing_hdr),
    .ing_last   (ing_last)
  );

  tmb_sink sink (
    .clk_core  (clk_core),
    .egr_ready (egr_ready)
  );

  tmb_host host (
    .clk_pcie     (clk_pcie),
    .rst_pcie_n   (rst_pcie_n),
    .ats_tx_valid (ats_tx_valid),
    .ats_tx_ready (ats_tx_ready),
    .ats_tx_data  (ats_tx_data),
    .ats_rx_valid (ats_rx_valid),
    .ats_rx_ready (ats_rx_ready),
    .ats_rx_data  (ats_rx_data)
  );

  tmb_model model (
    .clk_core     (clk_core),
    .clk_pcie     (clk_pcie),
    .rst_core_n   (rst_core_n),
    .rst_pcie_n   (rst_pcie_n),
    .ing_valid    (ing_valid),
    .ing_ready    (ing_ready),
    .ing_data     (ing_data),
    .ing_hdr      (ing_hdr),
    .ing_last     (ing_last),
    .egr_valid    (egr_valid),
    .egr_ready    (egr_ready),
    .egr_data     (egr_data),
    .egr_hdr      (egr_hdr),
    .egr_last     (egr_last),
    .ats_tx_valid (ats_tx_valid),
    .ats_tx_ready (ats_tx_ready),
    .ats_tx_data  (ats_tx_data),
    .ats_rx_valid (ats_rx_valid),
    .ats_rx_ready (ats_rx_ready),
    .ats_rx_data  (ats_rx_data)
  );

  tmb_cycle_model cycle_model (
    .clk_core     (clk_core),
    .clk_pcie     (clk_pcie),
    .rst_core_n   (rst_core_n),
    .rst_pcie_n   (rst_pcie_n),
    .ing_valid    (ing_valid),
    .ing_data     (ing_data),
    .ing_hdr      (ing_hdr),
    .ing_last     (ing_last),
    .egr_ready    (egr_ready),
    .ats_tx_ready (ats_tx_ready),
    .ats_rx_valid (ats_rx_valid),
    .ats_rx_data  (ats_rx_data),
    .ing_ready    (ing_ready),
    .egr_valid    (egr_valid),
    .egr_data     (egr_data),
    .egr_hdr      (egr_hdr),
    .egr_last     (egr_last),
    .ats_tx_valid (ats_tx_valid),
    .ats_tx_data  (ats_tx_data),
    .ats_rx_ready (ats_rx_ready)
  );

  // RUN OPTIONS
  string test;
  real pcie_phase_ns;
  real core_high_ns;
  real core_low_ns;
  real watchdog_ns;
  bit clocks_on;
  Rng rng;

  initial begin
    int period_ps;
    int phase_ps;
    real period;
    clk_core = 1'b0;
    clk_pcie = 1'b0;
    rst_core_n = 1'b0;
    rst_pcie_n = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    clocks_on = 0;

    if (!$value$plusargs("test=%s", test)) test = "workload";
    if ($value$plusargs("seed=%d", seed)) begin end
    eco = $test$plusargs("eco");
    verbose = $test$plusargs("verbose");
    period = 0.851;
    if ($value$plusargs("period_ns=%f", period)) begin end
    core_period_ns = period;
    period_ps = int'(period * 1000.0 + 0.5);
    core_high_ns = real'(period_ps / 2) / 1000.0;
    core_low_ns = real'(period_ps - period_ps / 2) / 1000.0;
    if (!$value$plusargs("pcie_phase_ps=%d", phase_ps)) phase_ps = (seed * 389) % 1000;
    pcie_phase_ns = real'(phase_ps) / 1000.0;
    rng = new(64'(seed) * 64'd7 + 64'd5);
    $display("test %s, seed %0d, clk_core %0.3f ns, clk_pcie phase %0.3f ns%s", test, seed, period,
             pcie_phase_ns, eco ? ", ECO revision checks" : "");
    clocks_on = 1;
  end

  // CLOCKS
  initial begin
    wait (clocks_on);
    forever begin
      #(core_low_ns) clk_core = 1'b1;
      #(core_high_ns) clk_core = 1'b0;
    end
  end

  initial begin
    wait (clocks_on);
    #(pcie_phase_ns);
    forever begin
      #0.5 clk_pcie = 1'b1;
      #0.5 clk_pcie = 1'b0;
    end
  end

  // PORT OBSERVATION FOR FIGURES
  longint edges;
  longint egress_first_edge;
  longint egress_transfers;
  longint ingress_transfers;
  longint rx_completion_edge;
  real rx_completion_ns;
  real last_edge_ns;
  bit in_request;

  initial begin
    edges = 0;
    egress_first_edge = 0;
    egress_transfers = 0;
    ingress_transfers = 0;
    rx_completion_edge = 0;
    rx_completion_ns = 0.0;
    last_edge_ns = 0.0;
    in_request = 0;
  end

  always @(posedge clk_core) begin
    edges++;
    last_edge_ns = $realtime;
    if (ing_valid === 1'b1 && ing_ready === 1'b1) ingress_transfers++;
    if (egr_valid === 1'b1 && egr_ready === 1'b1) begin
      egress_transfers++;
      if (!in_request) egress_first_edge = edges;
      in_request = egr_last !== 1'b1;
    end
    if (!rst_core_n) in_request = 0;
  end

  // Edges at which the beats of watched requests pass the ports, found by
  // the message id that the source writes into every payload beat
  bit watched[int];
  longint watch_ing_first[int];
  longint watch_ing_last[int];
  longint watch_egr_first[int];
  longint watch_egr_last[int];
  int watch_egr_status[int];
  int watch_egr_beats[int];

  always @(posedge clk_core) begin
    int id;
    if (ing_valid === 1'b1 && ing_ready === 1'b1 && ing_data[48 +: 16] == PAYLOAD_MARK) begin
      id = int'(ing_data[31:0]);
      if (watched.exists(id) && ing_data[40 +: 8] == 0) watch_ing_first[id] = edges;
      if (watched.exists(id) && ing_last === 1'b1) watch_ing_last[id] = edges;
    end
    if (egr_valid === 1'b1 && egr_ready === 1'b1 && egr_data[48 +: 16] == PAYLOAD_MARK) begin
      id = int'(egr_data[31:0]);
      if (watched.exists(id)) begin
        if (!watch_egr_first.exists(id)) begin
          watch_egr_first[id] = edges;
          watch_egr_status[id] = int'(egr_hdr[EH_STATUS +: 2]);
          watch_egr_beats[id] = 0;
        end
        watch_egr_beats[id]++;
        if (egr_last === 1'b1) watch_egr_last[id] = edges;
      end
    end
  end

  always @(posedge clk_pcie) begin
    if (ats_rx_valid === 1'b1 && ats_rx_ready === 1'b1 && ats_rx_data[1:0] == ATS_RX_COMPLETION) begin
      rx_completion_edge = edges;
      rx_completion_ns = $realtime - last_edge_ns;
    end
  end

  // Longest stretch of cycles with ats_rx_ready low outside a reset
  int rx_low_run;
  int rx_low_longest;

  initial begin
    rx_low_run = 0;
    rx_low_longest = 0;
  end

  always @(posedge clk_pcie) begin
    rx_low_run = (rst_pcie_n === 1'b1 && ats_rx_ready !== 1'b1) ? rx_low_run + 1 : 0;
    if (rx_low_run > rx_low_longest) rx_low_longest = rx_low_run;
  end

  // Pages of the translation requests on ats_tx_, in order, while a case asks for them
  bit log_requests;
  bit [VPAGE_BITS-1:0] requested_pages[$];

  initial log_requests = 0;

  always @(posedge clk_pcie) begin
    if (log_requests && ats_tx_valid === 1'b1 && ats_tx_ready === 1'b1 && ats_tx_data[1:0] == ATS_TX_REQUEST) begin
      requested_pages.push_back(ats_tx_data[31 +: VPAGE_BITS]);
    end
  end

  // Send and completion times by tag, and the tag of each page's first
  // translation request, for the cases that time completions
  real tag_sent_ns[ENTRIES];
  bit [VPAGE_BITS-1:0] tag_page[ENTRIES];
  real tag_taken_ns[ENTRIES];               // first completion taken since the request
  longint tag_taken_open[ENTRIES];          // the same in cycles with ats_rx_ready high
  longint tag_sent_edge[ENTRIES];           // clk_pcie edges from the start
  longint tag_taken_edge[ENTRIES];
  longint tag_watch_edges;
  int page_tag[bit [VPAGE_BITS-1:0]];
  real page_sent_ns[bit [VPAGE_BITS-1:0]];
  longint page_sent_open[bit [VPAGE_BITS-1:0]];

  initial begin
    for (int t = 0; t < ENTRIES; t++) begin
      tag_sent_ns[t] = -1.0;
      tag_page[t] = '0;
      tag_taken_ns[t] = -1.0;
      tag_taken_open[t] = -1;
    end
  end

  always @(posedge clk_pcie) begin
    int tag;
    bit [VPAGE_BITS-1:0] page;
    tag_watch_edges++;
    if (ats_tx_valid === 1'b1 && ats_tx_ready === 1'b1 && ats_tx_data[1:0] == ATS_TX_REQUEST) begin
      tag = int'(ats_tx_data[2 +: ENTRY_BITS]);
      page = ats_tx_data[31 +: VPAGE_BITS];
      tag_sent_ns[tag] = $realtime;
      tag_sent_edge[tag] = tag_watch_edges;
      tag_page[tag] = page;
      tag_taken_ns[tag] = -1.0;
      tag_taken_open[tag] = -1;
      if (!page_tag.exists(page)) begin
        page_tag[page] = tag;
        page_sent_ns[page] = $realtime;
        page_sent_open[page] = rx_open_cycles;
      end
    end
    if (ats_rx_valid === 1'b1 && ats_rx_ready === 1'b1 && ats_rx_data[1:0] == ATS_RX_COMPLETION) begin
      tag = int'(ats_rx_data[2 +: ENTRY_BITS]);
      if (tag_taken_ns[tag] < 0.0) begin
        tag_taken_ns[tag] = $realtime;
        tag_taken_open[tag] = rx_open_cycles;
        tag_taken_edge[tag] = tag_watch_edges;
      end
    end
  end

  // WATCHDOG
  initial begin
    watchdog_ns = 200000.0;
    wait (clocks_on);
    #(watchdog_ns);
    bench_fail($sformatf("watchdog: run %s still going after %0.0f ns", test, watchdog_ns));
    model.report_leftovers();
    $finish;
  end

  // TASKS AND FUNCTIONS
  task automatic cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic pcie_cycles(int count);
    repeat (count) @(posedge clk_pcie);
  endtask

  task automatic stop(string reason);
    bench_fail(reason);
    model.report_leftovers();
    #10;
    $finish;
  endtask

  function automatic bit [VA_BITS-1:0] va_of(bit [VPAGE_BITS-1:0] page, int offset);
    return {page, 12'(offset)};
  endfunction

  function automatic int request(int queue, int beats, int access, bit [PASID_BITS-1:0] pasid,
                                 bit [VPAGE_BITS-1:0] page, int gap = 0, int gap_percent = 0,
                                 int expected = -1);
    IngMsg m;
    m = new();
    m.id = next_message_id++;
    m.is_config = 0;
    m.queue = 8'(queue);
    m.beats = beats;
    m.bytes = 6'(rng.range(0, 63));
    m.access = 3'(access);
    m.pasid = pasid;
    m.va = va_of(page, rng.range(0, 4095));
    m.cfg_data = '0;
    m.gap = gap;
    m.gap_percent = gap_percent;
    ing_queue.push_back(m);
    if (expected >= 0) expect_status[m.id] = expected;
    return m.id;
  endfunction

  function automatic IngMsg config_message(logic [1:0] opcode, int queue = 0, int bank = 0, int budget = 0,
                                           int scale = 0, int gap = 0);
    IngMsg m;
    m = new();
    m.id = next_message_id++;
    m.is_config = 1;
    m.beats = 1;
    m.cfg_data = '0;
    m.cfg_data[CFG_OPCODE +: 2] = opcode;
    m.cfg_data[CFG_QUEUE +: 8] = 8'(queue);
    m.cfg_data[CFG_BANK +: 2] = 2'(bank);
    m.cfg_data[CFG_BUDGET +: 4] = 4'(budget);
    m.cfg_data[CFG_SCALE +: 4] = 4'(scale);
    m.gap = gap;
    m.gap_percent = 0;
    return m;
  endfunction

  function automatic void configure(logic [1:0] opcode, int queue = 0, int bank = 0, int budget = 0,
                                    int scale = 0, int gap = 0);
    ing_queue.push_back(config_message(opcode, queue, bank, budget, scale, gap));
  endfunction

  task automatic wait_source(int limit);
    int count;
    count = 0;
    while (!source_idle()) begin
      @(posedge clk_core);
      if (++count > limit) stop($sformatf("ingress did not take the queued messages within %0d cycles", limit));
    end
  endtask

  task automatic wait_parked(int parked, int limit, string what);
    int count;
    count = 0;
    while (requests_parked < parked) begin
      @(posedge clk_core);
      if (++count > limit) stop($sformatf("%s: %0d of %0d requests arrived within %0d cycles", what,
                                          requests_parked, parked, limit));
    end
  endtask

  task automatic wait_host_requests(key_t key, int count, int limit, string what);
    int waited;
    waited = 0;
    while (!host_requests_by_key.exists(key) || host_requests_by_key[key] < count) begin
      @(posedge clk_core);
      if (++waited > limit) stop($sformatf("%s: translation request %0d for pasid %h page %h never came", what,
                                           count, key[ACCESS_BITS+VPAGE_BITS +: PASID_BITS],
                                           key[ACCESS_BITS +: VPAGE_BITS]));
    end
  endtask

  task automatic wait_drain(int limit, string what);
    int count;
    count = 0;
    while (!source_idle() || requests_parked > 0 || inv_outstanding > 0 || host_inv_queue.size() > 0
           || host_raw_queue.size() > 0) begin
      @(posedge clk_core);
      if (++count > limit) begin
        stop($sformatf("%s: not drained after %0d cycles (%0d messages not sent, %0d requests parked, %0d invalidations outstanding, %0d not sent)",
                       what, limit, ing_queue.size() + source_busy, requests_parked, inv_outstanding,
                       host_inv_queue.size() + host_raw_queue.size()));
      end
    end
  endtask

  task automatic release_all_pages();
    foreach (page_policy[page_key]) begin
      if (page_policy[page_key].answer == ANSWER_HOLD) release_page(page_key[VPAGE_BITS +: PASID_BITS], page_key[0 +: VPAGE_BITS]);
    end
  endtask

  // Slots are taken lowest free first, so a bank that holds k requests
  // puts the next one into slot k. Queue bank_queue(b, i) is steered to
  // bank b until a test moves it.
  function automatic int bank_queue(int bank, int index);
    return BANKS * index + bank;
  endfunction

  task automatic wait_left(int count, int limit, string what);
    int waited;
    waited = 0;
    while (requests_left < count) begin
      @(posedge clk_core);
      if (++waited > limit) stop($sformatf("%s: %0d of %0d requests left within %0d cycles", what, requests_left,
                                           count, limit));
    end
  endtask

  task automatic wait_invalidations_done(int count, int limit, string what);
    int waited;
    waited = 0;
    while (host_inv_done < count) begin
      @(posedge clk_core);
      if (++waited > limit) stop($sformatf("%s: %0d of %0d invalidations completed within %0d cycles", what,
                                           host_inv_done, count, limit));
    end
  endtask

  task automatic wait_host_total(int count, int limit, string what);
    int waited;
    waited = 0;
    while (host_requests < count) begin
      @(posedge clk_core);
      if (++waited > limit) stop($sformatf("%s: %0d of %0d translation requests within %0d cycles", what, host_requests,
                                           count, limit));
    end
  endtask

  // RESETS
  // Each pin falls between two edges and is held for exactly its minimum.
  task automatic core_reset(real length_cycles = 16.0);
    @(posedge clk_core);
    #(core_period_ns * (0.1 + 0.8 * real'(rng.range(0, 99)) / 100.0));
    rst_core_n = 1'b0;
    #(core_period_ns * length_cycles);
    rst_core_n = 1'b1;
  endtask

  task automatic pcie_reset(real length_cycles = 16.0);
    @(posedge clk_pcie);
    #(0.1 + 0.8 * real'(rng.range(0, 99)) / 100.0);
    rst_pcie_n = 1'b0;
    #(1.0 * length_cycles);
    rst_pcie_n = 1'b1;
  endtask

  task automatic both_reset(real offset_ns);
    real core_length;
    real pcie_length;
    core_length = core_period_ns * 16.0;
    pcie_length = 16.0;
    if (offset_ns >= 0.0) begin
      rst_core_n = 1'b0;
      #(offset_ns);
      rst_pcie_n = 1'b0;
      #(pcie_length > core_length - offset_ns ? pcie_length : core_length - offset_ns);
    end else begin
      rst_pcie_n = 1'b0;
      #(-offset_ns);
      rst_core_n = 1'b0;
      #(core_length > pcie_length + offset_ns ? core_length : pcie_length + offset_ns);
    end
    rst_core_n = 1'b1;
    rst_pcie_n = 1'b1;
  endtask

  task automatic power_on();
    rst_core_n = 1'b0;
    rst_pcie_n = 1'b0;
    cycles(24);
    rst_core_n = 1'b1;
    rst_pcie_n = 1'b1;
    cycles(40);
  endtask

  // TRAFFIC
  bit [VPAGE_BITS-1:0] queue_page[QUEUES];
  bit [VPAGE_BITS-1:0] fresh_page_counter;

  function automatic bit [VPAGE_BITS-1:0] fresh_page();
    fresh_page_counter++;
    return {8'h5a, 20'(rng.range(0, 1 << 19)), 24'(fresh_page_counter)};
  endfunction

  function automatic bit [PASID_BITS-1:0] queue_pasid(int queue);
    return 20'h1_0000 + 20'(queue % 16);
  endfunction

  function automatic void random_request(int queue, int beats, int new_page_percent, int write_percent,
                                         int gap, int gap_percent);
    int access;
    if (queue_page[queue] == '0 || rng.chance(new_page_percent)) queue_page[queue] = fresh_page();
    access = rng.chance(write_percent) ? rng.range(1, 7) : 0;
    void'(request(queue, beats, access, queue_pasid(queue), queue_page[queue], gap, gap_percent));
  endfunction

  function automatic int random_beats(int one_percent);
    return rng.chance(one_percent) ? 1 : rng.range(2, 4);
  endfunction

  // THROUGHPUT WINDOW
  task automatic measure_egress(int window, output longint beats);
    longint start;
    start = egress_transfers;
    cycles(window);
    beats = egress_transfers - start;
  endtask

  // One steady window of the workload, with the figures that explain it
  task automatic workload_window(string part, int window, output longint beats, output int bank_window[BANKS]);
    int bank_start[BANKS];
    longint ingress_start;
    int requests_start;
    longint parked_sum;
    longint ingress_waits;
    for (int b = 0; b < BANKS; b++) bank_start[b] = bank_beats[b];
    ingress_start = ingress_transfers;
    requests_start = host_requests;
    parked_sum = 0;
    ingress_waits = 0;
    fork
      measure_egress(window, beats);
      repeat (window) begin
        @(posedge clk_core);
        parked_sum += requests_parked;
        if (ing_valid === 1'b1 && ing_ready !== 1'b1) ingress_waits++;
      end
    join
    for (int b = 0; b < BANKS; b++) bank_window[b] = bank_beats[b] - bank_start[b];
    $display("workload, %s: %0d beats in %0d cycles, %0.2f Gb/s; ingress %0.3f beat per cycle, held in %0.1f%% of the cycles",
             part, beats, window, real'(beats) * real'(BEAT_BITS) / (real'(window) * core_period_ns),
             real'(ingress_transfers - ingress_start) / real'(window), 100.0 * real'(ingress_waits) / real'(window));
    $display("workload, %s: %0.3f translation requests per cycle, %0.1f requests parked on average",
             part, real'(host_requests - requests_start) / real'(window), real'(parked_sum) / real'(window));
  endtask

  // RUN: WORKLOAD
  // Sustained random traffic from queues drawn over all 256, so the
  // steering spreads it over the four banks, with the DMA side always
  // ready. The first part mixes one- to four-beat requests, the second
  // sends one-beat requests only.
  task automatic run_workload();
    longint beats[2];
    int bank_window[2][BANKS];
    int window[2];
    int active[32];
    int mixed;
    real gbps;
    real share;
    string part[2];
    host_latency_min = 80;
    host_latency_max = 88;
    sink_pattern.set(READY_ALWAYS);
    host_tx_pattern.set(READY_ALWAYS);
    power_on();

    // Each active queue sends from one page of its ring for about sixteen
    // requests, so a translation serves every request that meets it.
    for (int i = 0; i < 32; i++) active[i] = rng.range(0, QUEUES - 1);
    mixed = 10000;
    for (int i = 0; i < mixed; i++) random_request(active[rng.range(0, 31)], random_beats(40), 6, 10, 0, 0);
    for (int i = 0; i < 14000; i++) random_request(active[rng.range(0, 31)], 1, 6, 10, 0, 0);
    part[0] = "mixed beats";
    part[1] = "one-beat requests";

    while (egress_transfers == 0) @(posedge clk_core);
    cycles(4000);
    window[0] = 16384;
    workload_window(part[0], window[0], beats[0], bank_window[0]);
    if (source_done >= mixed) stop("workload: the mixed part ran dry inside its window");
    while (source_done < mixed) @(posedge clk_core);
    cycles(4000);
    window[1] = 8192;
    workload_window(part[1], window[1], beats[1], bank_window[1]);
    if (ing_queue.size() == 0) stop("workload: the one-beat part ran dry inside its window");

    for (int b = 0; b < BANKS; b++) begin
      share = real'(bank_window[0][b] + bank_window[1][b]) / real'(beats[0] + beats[1]);
      $display("workload: bank %0d carried %0.1f%% of the beats", b, 100.0 * share);
      if (share > 0.5) stop($sformatf("workload: bank %0d carried more than half of the beats", b));
    end
    // The rate must hold for each kind of traffic, so the figure is the lower part.
    gbps = 1.0e9;
    for (int i = 0; i < 2; i++) begin
      real part_gbps;
      part_gbps = real'(beats[i]) * real'(BEAT_BITS) / (real'(window[i]) * core_period_ns);
      if (part_gbps < gbps) gbps = part_gbps;
    end
    $display("FIGURE egress_gbps %0.2f", gbps);
    for (int i = 0; i < 2; i++) begin
      real part_gbps;
      part_gbps = real'(beats[i]) * real'(BEAT_BITS) / (real'(window[i]) * core_period_ns);
      if (part_gbps < 601.0) bench_fail($sformatf("workload: %s left at %0.2f Gb/s, below 601.0", part[i], part_gbps));
    end

    ing_queue.delete();
    wait_drain(20000, "workload");
  endtask

  // RUN: LATENCY
  // One waiter at a time, from the completion's transfer on ats_rx_ to the
  // first egress beat, at every bank and over the phase between the clocks.
  task automatic run_latency();
    int worst;
    int best;
    int latency;
    int left;
    bit [VPAGE_BITS-1:0] page;
    bit [PASID_BITS-1:0] pasid;
    real phase;
    real phase_min;
    real phase_max;
    int bank_worst[BANKS];
    sink_pattern.set(READY_ALWAYS);
    host_tx_pattern.set(READY_ALWAYS);
    power_on();
    worst = 0;
    best = 1000;
    phase_min = 1.0;
    phase_max = 0.0;
    for (int b = 0; b < BANKS; b++) bank_worst[b] = 0;

    for (int sample = 0; sample < 96; sample++) begin
      int bank;
      int queue;
      bank = sample % BANKS;
      queue = bank + BANKS * rng.range(0, QUEUES / BANKS - 1);
      page = fresh_page();
      pasid = queue_pasid(queue);
      hold_page(pasid, page);
      void'(request(queue, rng.range(1, 4), 0, pasid, page, 0, 0, 0));
      wait_host_requests(key_of(pasid, page, 0), 1, 2000, "latency");
      cycles(30 + rng.range(0, 20));
      pcie_cycles(rng.range(0, 9));
      left = requests_left;
      release_page(pasid, page);
      while (requests_left == left) @(posedge clk_core);
      latency = int'(egress_first_edge - rx_completion_edge);
      phase = rx_completion_ns / core_period_ns;
      if (phase < phase_min) phase_min = phase;
      if (phase > phase_max) phase_max = phase;
      note($sformatf("latency bank %0d: %0d cycles at phase %0.2f", bank, latency, phase));
      if (latency > worst) worst = latency;
      if (latency < best) best = latency;
      if (latency > bank_worst[bank]) bank_worst[bank] = latency;
    end
    for (int b = 0; b < BANKS; b++) $display("latency: bank %0d worst %0d cycles", b, bank_worst[b]);
    $display("latency: %0d to %0d cycles over completion phases %0.2f to %0.2f of a clk_core cycle",
             best, worst, phase_min, phase_max);
    $display("FIGURE completion_latency_cycles %0d", worst);
    if (worst > 16) bench_fail($sformatf("latency: completion to first egress beat took %0d cycles, above 16", worst));
    wait_drain(5000, "latency");

    for (int round = 0; round < 6; round++) completion_while_filling(round);
  endtask

  // A completion that arrives while a request of its key is still filling.
  // The early request waits on the translation, the late one of the same
  // queue and key sends its first beats, and the host answers while the late
  // one holds its remaining beats back. Slots are allocated lowest first, so
  // after four requests have drained through the bank both take slots that
  // held their payload.
  task automatic completion_while_filling(int round);
    bit [VPAGE_BITS-1:0] page;
    bit [PASID_BITS-1:0] pasid;
    key_t key;
    IngMsg late_message;
    int queue;
    int early;
    int late;
    int waited;
    real completion_ns;
    string what;
    queue = round % BANKS + BANKS * (20 + round);
    pasid = queue_pasid(queue);
    what = $sformatf("completion while filling, bank %0d, stall from beat %0d", round % BANKS, 1 + round % 3);

    // EARLIER PAYLOAD IN THE LOW SLOTS
    page = fresh_page();
    hold_page(pasid, page);
    for (int i = 0; i < 4; i++) void'(request(queue, 4, 0, pasid, page, 0, 0, 0));
    wait_parked(4, 2000, what);
    release_page(pasid, page);
    wait_drain(3000, what);

    // EARLY REQUEST WAITS ON THE TRANSLATION
    page = fresh_page();
    key = key_of(pasid, page, 0);
    hold_page(pasid, page);
    early = request(queue, rng.range(1, 4), 0, pasid, page, 0, 0, 0);
    watched[early] = 1;
    wait_host_requests(key, 1, 2000, what);

    // LATE REQUEST HOLDS ITS LAST BEATS
    late = request(queue, 4, 0, pasid, page, 0, 0, 0);
    watched[late] = 1;
    late_message = ing_queue[ing_queue.size() - 1];
    late_message.stall_beat = 1 + round % 3;
    late_message.stall_cycles = 120;
    waited = 0;
    while (!watch_ing_first.exists(late)) begin
      @(posedge clk_core);
      if (++waited > 2000) stop($sformatf("%s: the late request's first beat was not taken", what));
    end

    completion_ns = last_completion_ns;
    release_page(pasid, page);
    waited = 0;
    while (last_completion_ns == completion_ns) begin
      @(posedge clk_pcie);
      if (++waited > 2000) stop($sformatf("%s: the held translation was never answered", what));
    end

    // The early request leaving shows that the banks have applied the completion.
    waited = 0;
    while (!watch_egr_last.exists(early)) begin
      @(posedge clk_core);
      if (++waited > 2000) stop($sformatf("%s: the early request never left", what));
    end
    if (watch_ing_last.exists(late)) begin
      bench_fail($sformatf("%s: the late request's last beat came before the early request left", what));
    end

    waited = 0;
    while (!watch_egr_last.exists(late)) begin
      @(posedge clk_core);
      if (++waited > 4000) stop($sformatf("%s: the late request never left", what));
    end
    note($sformatf("%s: last ingress beat at edge %0d, first egress beat at edge %0d", what,
                   watch_ing_last[late], watch_egr_first[late]));
    if (watch_egr_first[late] <= watch_ing_last[late]) begin
      bench_fail($sformatf("%s: the late request left at edge %0d, before its last beat was taken at edge %0d",
                           what, watch_egr_first[late], watch_ing_last[late]));
    end
    if (watch_egr_last[early] >= watch_egr_first[late]) begin
      bench_fail($sformatf("%s: the late request left before the early one of its queue", what));
    end
    if (watch_egr_status[late] != 0 || watch_egr_beats[late] != 4) begin
      bench_fail($sformatf("%s: the late request left with status %0d in %0d beats, expected status 0 in 4",
                           what, watch_egr_status[late], watch_egr_beats[late]));
    end
    // The late lookup follows its last beat, by which time the early entry is free.
    if (host_requests_by_key[key] != 2) begin
      bench_fail($sformatf("%s: %0d translation requests for the key, expected a fresh one for the late request",
                           what, host_requests_by_key[key]));
    end
    wait_drain(3000, what);
  endtask

  // WRITE QUEUE PLACES
  // Each bank fills on a held page with one- and four-beat requests in
  // turn, banks 0 and 2 starting with one beat and banks 1 and 3 with
  // four, so every slot of some bank holds a one-beat request whose beat
  // follows the first beats of a four-beat one. The second fill comes
  // after one more beat into each bank, so every beat takes a place of the
  // eight-entry write queue four places away from the first fill.
  task automatic fill_places();
    bit [PASID_BITS-1:0] pasid;
    string what;
    what = "write queue places";
    pasid = queue_pasid(6);
    for (int round = 0; round < 2; round++) begin
      bit [VPAGE_BITS-1:0] page;
      if (round == 1) begin
        for (int b = 0; b < BANKS; b++) void'(request(bank_queue(b, 61), 1, 0, pasid, fresh_page(), 0, 0, 0));
        wait_drain(3000, what);
      end
      page = fresh_page();
      hold_page(pasid, page);
      for (int i = 0; i < BANK_SLOTS; i++) begin
        for (int b = 0; b < BANKS; b++) void'(request(bank_queue(b, 60), (i + b) % 2 ? 4 : 1, 0, pasid, page, 0, 0, 0));
      end
      wait_parked(BANKS * BANK_SLOTS, 6000, what);
      cycles(50);
      release_page(pasid, page);
      wait_drain(6000, what);
    end
  endtask

  // QUEUE ORDER BETWEEN SLOTS
  // A translated request must wait for an older request of its queue in
  // any other slot. The older requests of a round take one half of every
  // bank on a held page, each on a queue of its own, and the younger ones
  // take the other half on a page that is answered, each on the queue of
  // an older one. Each round turns the pairing by one place more in each
  // bank, so the rounds pair every slot of one half with every slot of the
  // other. With the younger requests in the lower half, held requests on
  // a second page keep that half taken while the older ones arrive.
  task automatic queue_order_pairs();
    bit [PASID_BITS-1:0] pasid;
    int half;
    int rounds;
    string what;
    pasid = queue_pasid(7);
    half = BANK_SLOTS / 2;
    rounds = (half + BANKS - 1) / BANKS;
    for (int young_low = 1; young_low >= 0; young_low--) begin
      what = young_low ? "queue order, younger request in the lower slot" : "queue order, younger request in the upper slot";
      for (int round = 0; round < rounds; round++) begin
        bit [VPAGE_BITS-1:0] old_page;
        bit [VPAGE_BITS-1:0] young_page;
        bit [VPAGE_BITS-1:0] place_page;
        int left;

        // OLDER REQUESTS
        old_page = fresh_page();
        hold_page(pasid, old_page);
        if (young_low) begin
          place_page = fresh_page();
          hold_page(pasid, place_page);
          for (int i = 0; i < half; i++) begin
            for (int b = 0; b < BANKS; b++) void'(request(bank_queue(b, 40), 1, 0, pasid, place_page, 0, 0, 0));
          end
        end
        for (int i = 0; i < half; i++) begin
          for (int b = 0; b < BANKS; b++) void'(request(bank_queue(b, i), 1, 0, pasid, old_page, 0, 0, 0));
        end
        wait_parked(BANKS * half * (young_low ? 2 : 1), 4000, what);
        if (young_low) begin
          left = requests_left;
          release_page(pasid, place_page);
          wait_left(left + BANKS * half, 3000, what);
        end

        // YOUNGER REQUESTS
        young_page = fresh_page();
        for (int i = 0; i < half; i++) begin
          for (int b = 0; b < BANKS; b++) begin
            void'(request(bank_queue(b, (i + round * BANKS + b) % half), 1, 0, pasid, young_page, 0, 0, 0));
          end
        end
        wait_parked(2 * BANKS * half, 4000, what);
        wait_host_requests(key_of(pasid, young_page, 0), 1, 2000, what);
        cycles(150);
        release_page(pasid, old_page);
        wait_drain(4000, what);
      end
    end
  endtask

  // RUN: DRAIN
  task automatic drain_batch(int queue, int one_beat, int four_beat, string what);
    bit [VPAGE_BITS-1:0] page;
    bit [PASID_BITS-1:0] pasid;
    int parked;
    int beats;
    int left;
    longint first_edge;
    longint start_transfers;
    int order[$];
    page = fresh_page();
    pasid = queue_pasid(queue);
    hold_page(pasid, page);
    for (int i = 0; i < one_beat; i++) order.push_back(1);
    for (int i = 0; i < four_beat; i++) order.push_back(4);
    order.shuffle();
    beats = 0;
    foreach (order[i]) begin
      void'(request(queue, order[i], 0, pasid, page, 0, 0, 0));
      beats += order[i];
    end
    parked = requests_parked + order.size();
    wait_parked(parked, 4000, what);
    wait_host_requests(key_of(pasid, page, 0), 1, 2000, what);
    cycles(100);
    if (host_requests_by_key[key_of(pasid, page, 0)] != 1) stop($sformatf("%s: requests to one page were not joined", what));
    left = requests_left;
    start_transfers = egress_transfers;
    release_page(pasid, page);
    while (egress_transfers == start_transfers) @(posedge clk_core);
    first_edge = edges;
    while (requests_left < left + order.size()) @(posedge clk_core);
    $display("%s: %0d beats of %0d requests left in %0d cycles", what, beats, order.size(), edges - first_edge + 1);
    if (edges - first_edge + 1 != beats) begin
      bench_fail($sformatf("%s: the parked backlog drained %0d beats in %0d cycles, not one beat per cycle",
                           what, beats, edges - first_edge + 1));
    end
  endtask

  task automatic run_drain();
    longint beats;
    real rate;
    bit [VPAGE_BITS-1:0] page;
    sink_pattern.set(READY_ALWAYS);
    host_tx_pattern.set(READY_ALWAYS);
    host_latency_min = 30;
    host_latency_max = 40;
    power_on();

    drain_batch(0, BANK_SLOTS - 4, 0, "drain one-beat");
    drain_batch(4, 24, 10, "drain one- and four-beat");
    drain_batch(5, 0, BANK_SLOTS, "drain four-beat");
    wait_drain(4000, "drain");

    fill_places();
    queue_order_pairs();

    // INGRESS TO THE SAME BANK DURING FOUR-BEAT EGRESS
    page = fresh_page();
    hold_page(queue_pasid(8), page);
    for (int i = 0; i < 12; i++) void'(request(8, 4, 0, queue_pasid(8), page, 0, 0, 0));
    wait_parked(12, 3000, "drain with ingress");
    wait_host_requests(key_of(queue_pasid(8), page, 0), 1, 2000, "drain with ingress");
    release_page(queue_pasid(8), page);
    for (int i = 0; i < 40; i++) random_request(12, rng.range(1, 3), 30, 0, 0, 0);
    wait_drain(6000, "drain with ingress");

    // ONE BUSY QUEUE
    for (int i = 0; i < 3000; i++) random_request(16, 1, 12, 0, 0, 0);
    while (egress_transfers == 0 || requests_left < 200) @(posedge clk_core);
    cycles(300);
    measure_egress(2000, beats);
    rate = real'(beats) / 2000.0;
    $display("drain: one queue alone moved %0.3f beat per cycle (%0.1f Gb/s)", rate,
             rate * real'(BEAT_BITS) / core_period_ns);
    if (ing_queue.size() == 0) stop("drain: the busy queue ran dry inside its window");
    if (rate < 0.49) bench_fail($sformatf("drain: one queue alone reached %0.3f beat per cycle, below the half-rate bound of 0.5", rate));
    ing_queue.delete();
    wait_drain(20000, "drain busy queue");
  endtask

  // INVALIDATION COMPARE IN EVERY SLOT
  // Every slot of every bank holds a request of its own queue on one held
  // page. At a budget of zero, invalidations that miss the request by one
  // bit of its pasid or of its page (with the span at that bit) must leave
  // it alone. At a budget of three, four invalidations that each cover it
  // in another way send it back three times and then abort it.
  task automatic every_slot_invalidation();
    bit [VPAGE_BITS-1:0] page;
    bit [PASID_BITS-1:0] pasid;
    key_t key;
    int count;
    int done;
    int left;
    string what;
    count = BANKS * BANK_SLOTS;
    pasid = 20'h5_a3c6;

    // CLOSE MISSES AT A BUDGET OF ZERO
    what = "invalidations that miss by one bit, every slot";
    configure(CFG_RETRY, 0, 0, 0);
    page = fresh_page();
    key = key_of(pasid, page, 0);
    hold_page(pasid, page);
    for (int i = 0; i < count; i++) void'(request(i, 1, 0, pasid, page, 0, 0, 0));
    wait_parked(count, 4000, what);
    wait_host_requests(key, 1, 2000, what);
    cycles(300);
    done = host_inv_done;
    for (int k = 0; k < PASID_BITS; k++) queue_invalidation(1, pasid ^ (PASID_BITS'(1) << k), page, 0);
    for (int k = 0; k < VPAGE_BITS; k++) queue_invalidation(1, pasid, page ^ (VPAGE_BITS'(1) << k), k);
    wait_invalidations_done(done + PASID_BITS + VPAGE_BITS, 8000, what);
    if (host_requests_by_key[key] != 1) begin
      bench_fail($sformatf("%s: %0d translation requests for the page, expected 1", what, host_requests_by_key[key]));
    end
    release_page(pasid, page);
    wait_drain(4000, what);

    // FOUR KINDS OF COVER AT A BUDGET OF THREE
    what = "four covering invalidations, every slot";
    configure(CFG_RETRY, 0, 0, 3);
    page = fresh_page();
    key = key_of(pasid, page, 0);
    hold_page(pasid, page);
    for (int i = 0; i < count; i++) void'(request(i, 1, 0, pasid, page, 0, 0, 2));
    wait_parked(count, 4000, what);
    wait_host_requests(key, 1, 2000, what);
    cycles(300);
    left = requests_left;
    for (int hit = 0; hit < 4; hit++) begin
      case (hit)
        0: queue_invalidation(1, pasid, page, 0);
        1: queue_invalidation(0, ~pasid, page, 0);
        2: queue_invalidation(1, pasid, page ^ {1'b0, {(VPAGE_BITS-1){1'b1}}}, VPAGE_BITS - 1);
        default: queue_invalidation(1, pasid, page ^ VPAGE_BITS'(1), 1);
      endcase
      if (hit < 3) begin
        wait_host_requests(key, hit + 2, 2000, what);
        cycles(300);
        if (requests_left != left) begin
          bench_fail($sformatf("%s: %0d requests left after %0d covering invalidations at a budget of 3", what,
                               requests_left - left, hit + 1));
        end
      end
    end
    cycles(200);
    release_page(pasid, page);
    wait_drain(4000, what);
  endtask

  // INVALIDATION OF A REQUEST STALLED BETWEEN ITS BEATS
  // Egress is stopped while two four-beat requests fill most of the top's
  // room for their bank, so a third request, which the invalidation covers,
  // starts and waits for credits before its last beat. The invalidation
  // completion must wait until that beat has been taken on egress, also
  // when egress takes every other held beat first. Its bank holds one
  // parked request more every four rounds, so the stalled request takes
  // every slot.
  task automatic stalled_send_invalidation();
    bit [VPAGE_BITS-1:0] filler_page;
    bit [PASID_BITS-1:0] pasid;
    int fillers[BANKS];
    string what;
    what = "invalidation of a request stalled between its beats";
    pasid = queue_pasid(9);
    filler_page = fresh_page();
    hold_page(pasid, filler_page);
    for (int b = 0; b < BANKS; b++) fillers[b] = 0;
    host_latency_min = 6;
    host_latency_max = 12;

    for (int slot = 0; slot < BANK_SLOTS; slot++) begin
      bit [VPAGE_BITS-1:0] page;
      real completion_ns;
      int bank;
      int left;
      int done;
      int sent;
      int covered;
      int waited;
      bank = slot % BANKS;
      while (fillers[bank] < slot) begin
        void'(request(bank_queue(bank, 52), 1, 0, pasid, filler_page, 0, 0, 0));
        fillers[bank]++;
      end

      // EIGHT CREDITS TAKEN
      sink_pattern.set(READY_LOW);
      left = requests_left;
      page = fresh_page();
      completion_ns = last_completion_ns;
      for (int i = 0; i < 2; i++) void'(request(bank_queue(bank, 53), 4, 0, pasid, page, 0, 0, 0));
      wait_host_requests(key_of(pasid, page, 0), 1, 2000, what);
      while (last_completion_ns == completion_ns) @(posedge clk_core);
      cycles(30);

      // COVERED REQUEST STARTS
      page = fresh_page();
      hold_page(pasid, page);
      covered = request(bank_queue(bank, 54), 4, 0, pasid, page, 0, 0, 0);
      watched[covered] = 1;
      wait_host_requests(key_of(pasid, page, 0), 1, 2000, what);
      cycles(10);
      completion_ns = last_completion_ns;
      release_page(pasid, page);
      while (last_completion_ns == completion_ns) @(posedge clk_core);
      cycles(30);

      // INVALIDATION WHILE ITS LAST BEATS WAIT
      done = host_inv_done;
      sent = host_inv_sent;
      queue_invalidation(1, pasid, page, 0);
      while (host_inv_sent == sent) @(posedge clk_core);
      cycles(40);
      if (host_inv_done != done) begin
        bench_fail($sformatf("%s, slot %0d of bank %0d: the invalidation completed while the covered request was stalled",
                             what, slot, bank));
      end

      // HELD BEATS LEAVE, THE LAST ONE WAITS
      // Egress runs until the covered request's third beat has been taken
      // and stops again, so its last beat, read once credits came back,
      // waits in the top. egr_ready is registered, so the pattern changes
      // between edges once the second beat has gone.
      sink_pattern.set(READY_ALWAYS);
      waited = 0;
      while (!watch_egr_beats.exists(covered) || watch_egr_beats[covered] < 2) begin
        @(negedge clk_core);
        if (++waited > 1000) stop($sformatf("%s: the covered request's first beats never left", what));
      end
      sink_pattern.set(READY_LOW);
      cycles(150);
      if (watch_egr_beats[covered] != 3) begin
        bench_fail($sformatf("%s, slot %0d of bank %0d: %0d beats of the covered request left before egress stopped, expected 3",
                             what, slot, bank, watch_egr_beats[covered]));
      end
      // In the ECO revision the covered request cannot start on the credits left, so it never
      // stalls between its beats; the invalidation sends it back for translation, and the cycle
      // model judges the order in which the two complete.
      if (!eco && host_inv_done != done) begin
        bench_fail($sformatf("%s, slot %0d of bank %0d: the invalidation completed before the covered request's last beat left",
                             what, slot, bank));
      end
      sink_pattern.set(READY_ALWAYS);
      wait_left(left + 3, 2000, what);
      wait_invalidations_done(done + 1, 2000, what);
    end

    sink_pattern.set(READY_ALWAYS);
    release_page(pasid, filler_page);
    wait_drain(4000, what);
    host_latency_min = 30;
    host_latency_max = 60;
  endtask

  // RUN: INVALIDATE
  task automatic run_invalidate();
    bit [VPAGE_BITS-1:0] page;
    bit [PASID_BITS-1:0] pasid;
    int id;
    host_latency_min = 30;
    host_latency_max = 60;
    sink_pattern.set(READY_ALWAYS);
    host_tx_pattern.set(READY_ALWAYS);
    power_on();

    // INVALIDATION IN EACH CYCLE OF A SEND
    for (int delay = 0; delay < 40; delay++) begin
      int queue;
      int left;
      queue = 32 + delay;
      pasid = queue_pasid(queue);
      page = fresh_page();
      hold_page(pasid, page);
      sink_pattern.set(delay % 3 == 2 ? READY_RANDOM : READY_ALWAYS, 50);
      void'(request(queue, 4, 0, pasid, page));
      wait_host_requests(key_of(pasid, page, 0), 1, 2000, "invalidate in send");
      cycles(20);
      queue_invalidation(1, pasid, page, 0, pcie_cycle + 2 + delay / 2);
      release_page(pasid, page);
      left = requests_left;
      while (requests_left == left) @(posedge clk_core);
      wait_drain(4000, "invalidate in send");
    end
    sink_pattern.set(READY_ALWAYS);

    // EVERY SLOT
    every_slot_invalidation();
    stalled_send_invalidation();

    // RETRIES AND ABORT AT THE BUDGET
    // One request takes as many covering invalidations as the budget allows
    // and leaves translated, the other takes one more and is aborted.
    for (int budget = 0; budget < 4; budget++) begin
      bit [VPAGE_BITS-1:0] pages[2];
      if (budget < 3) configure(CFG_RETRY, 0, 0, budget);
      pasid = queue_pasid(budget);
      for (int r = 0; r < 2; r++) begin
        pages[r] = fresh_page();
        hold_page(pasid, pages[r]);
        void'(request(budget * 4 + r, 2, 0, pasid, pages[r], 0, 0, r == 0 ? 0 : 2));
      end
      for (int r = 0; r < 2; r++) wait_host_requests(key_of(pasid, pages[r], 0), 1, 2000, "retry budget");
      for (int hit = 0; hit <= budget; hit++) begin
        cycles(60);
        for (int r = 0; r < 2; r++) begin
          if (r == 1 || hit < budget) queue_invalidation(1, pasid, pages[r], 0);
        end
        if (hit < budget) begin
          for (int r = 0; r < 2; r++) wait_host_requests(key_of(pasid, pages[r], 0), hit + 2, 2000, "retry after an invalidation");
        end
      end
      cycles(200);
      for (int r = 0; r < 2; r++) release_page(pasid, pages[r]);
      wait_drain(4000, "retry budget");
      configure(CFG_RETRY, 0, 0, 3);
    end

    // COVERAGE BY PASID AND SPAN
    configure(CFG_RETRY, 0, 0, 0);
    begin
      bit [VPAGE_BITS-1:0] base;
      base = {fresh_page()[VPAGE_BITS-1:4], 4'h0};
      for (int i = 0; i < 8; i++) begin
        hold_page(queue_pasid(3), base + i);
        hold_page(queue_pasid(7), base + i);
        void'(request(3, 1, 0, queue_pasid(3), base + VPAGE_BITS'(i), 0, 0, i < 4 ? 2 : (i == 6 ? 2 : 0)));
        void'(request(7, 1, 0, queue_pasid(7), base + VPAGE_BITS'(i), 0, 0, i == 6 ? 2 : 0));
      end
      wait_parked(16, 2000, "span");
      cycles(int'(SETTLE_NS / core_period_ns) + 100);
      queue_invalidation(1, queue_pasid(3), base + 1, 2);
      cycles(200);
      queue_invalidation(0, 0, base + 6, 0);
      cycles(int'(SETTLE_NS / core_period_ns) + 100);
      release_all_pages();
      wait_drain(4000, "span");
    end
    configure(CFG_RETRY, 0, 0, 3);

    // COMPLETION OVERTAKEN BY AN INVALIDATION
    for (int round = 0; round < 8; round++) begin
      key_t key;
      pasid = queue_pasid(9);
      page = fresh_page();
      key = key_of(pasid, page, 0);
      hold_page(pasid, page);
      void'(request(9, 1, 0, pasid, page, 0, 0, 0));
      wait_host_requests(key, 1, 2000, "racing completion");
      cycles(20 + round);
      queue_invalidation(1, pasid, page, 0);
      pcie_cycles(round % 3);
      release_page(pasid, page);
      wait_host_requests(key, 2, 2000, "fresh translation after a dropped completion");
      wait_drain(4000, "racing completion");
    end

    // COVERED BEATS HELD IN THE TOP
    // Egress is stopped while two translated requests of one bank fill its
    // buffer, and then takes a beat every twenty cycles or so. The
    // invalidation completion must wait for the last of their beats.
    for (int bank = 0; bank < BANKS; bank++) begin
      int queue;
      queue = 80 + bank;
      pasid = queue_pasid(queue);
      page = fresh_page();
      sink_pattern.set(READY_LOW);
      void'(request(queue, 4, 0, pasid, page, 0, 0, 0));
      void'(request(queue, 1 + bank % 4, 0, pasid, page, 0, 0, 0));
      wait_host_requests(key_of(pasid, page, 0), 1, 2000, "held beats");
      cycles(int'(SETTLE_NS / core_period_ns) + 100);
      queue_invalidation(1, pasid, page, 0);
      cycles(300);
      if (inv_outstanding == 0) stop($sformatf("held beats, bank %0d: the invalidation completed while covered beats were held", bank));
      sink_pattern.set(READY_RANDOM, 5);
      wait_drain(4000, "held beats");
    end

    // MANY INVALIDATIONS AND TRAFFIC
    sink_pattern.set(READY_BURSTS, 0, 4, 40, 1, 30);
    host_tx_pattern.set(READY_RANDOM, 70);
    for (int i = 0; i < 600; i++) begin
      random_request(rng.range(0, 15), random_beats(50), 20, 20, rng.range(0, 3), 10);
    end
    for (int i = 0; i < 60; i++) begin
      int queue;
      queue = rng.range(0, 15);
      queue_invalidation(rng.chance(80), queue_pasid(queue), queue_page[queue] ^ VPAGE_BITS'(rng.range(0, 3)),
                         rng.range(0, 3), pcie_cycle + 40 * i);
    end
    wait_drain(40000, "random invalidations");
    invalidation_at_allocation(128);
  endtask

  // INVALIDATION DECIDED WITH AN ALLOCATION
  // One request at a time looks up a page whose invalidation the host offers
  // 0 to 15 clk_pcie cycles after the request's beat, so in some races the
  // invalidation is decided in the cycle in which the lookup allocates an
  // entry. That entry is written stale, and it must still send
  // its translation request, or no completion or release will ever free it.
  // Sixty-four held translations of new keys then need every entry.
  task automatic invalidation_at_allocation(int races);
    bit [PASID_BITS-1:0] pasid;
    bit [VPAGE_BITS-1:0] page;
    bit [VPAGE_BITS-1:0] pages[ENTRIES];
    int requests_before;
    string what;
    what = "invalidation decided with an allocation";
    pasid = 20'h0_5150;
    page = 52'h16bbb5;
    host_latency_min = 8;
    host_latency_max = 40;
    sink_pattern.set(READY_ALWAYS);
    host_tx_pattern.set(READY_ALWAYS);
    configure(CFG_RETRY, 0, 0, 15);

    for (int race = 0; race < races; race++) begin
      int id;
      int left;
      int done;
      int waited;
      left = requests_left;
      done = host_inv_done;
      id = request(90, 1, 1, pasid, page, 0, 0, 0);
      watched[id] = 1;
      waited = 0;
      while (!watch_ing_last.exists(id)) begin
        @(posedge clk_core);
        if (++waited > 1000) stop($sformatf("%s, race %0d: the request was not taken on ingress", what, race));
      end
      queue_invalidation(1, pasid, page, 0, pcie_cycle + race % 16);
      wait_left(left + 1, 4000, what);
      wait_invalidations_done(done + 1, 4000, what);
    end
    wait_drain(4000, what);
    cycles(200);

    // EVERY ENTRY FREE AGAIN
    requests_before = host_requests;
    for (int e = 0; e < ENTRIES; e++) begin
      pages[e] = fresh_page();
      hold_page(queue_pasid(91), pages[e]);
      void'(request(bank_queue(e % BANKS, 23), 1, 0, queue_pasid(91), pages[e]));
    end
    wait_parked(ENTRIES, 4000, what);
    cycles(int'(SETTLE_NS / core_period_ns));
    if (host_requests - requests_before != ENTRIES) begin
      bench_fail($sformatf("%s: %0d translation requests after %0d races for %0d held translations of new keys, expected %0d",
                           what, host_requests - requests_before, races, ENTRIES, ENTRIES));
    end
    for (int e = 0; e < ENTRIES; e++) release_page(queue_pasid(91), pages[e]);
    wait_drain(4000, what);
    configure(CFG_RETRY, 0, 0, 3);
    host_latency_min = 30;
    host_latency_max = 60;
  endtask

  // EVERY TAG TIMES OUT
  // Sixty-four held translations fill the table, and once all have been
  // sent the host answers some and loses the others. In the first round
  // every one is lost. In the second only the tags with bit 2 clear are
  // lost, so each of them is released while the entry four places away is
  // already free. Every entry must then serve again: with more held pages
  // than entries, exactly 64 translation requests go out.
  task automatic every_tag_timeout(real tick);
    bit [PASID_BITS-1:0] pasid;
    bit [VPAGE_BITS-1:0] pages[$];
    int requests_before;
    int lost;
    string what;
    pasid = queue_pasid(13);

    for (int round = 0; round < 2; round++) begin
      page_key_t round_pages[page_key_t];
      what = $sformatf("every tag timed out, round %0d", round);
      requests_before = host_requests;
      for (int e = 0; e < ENTRIES; e++) begin
        bit [VPAGE_BITS-1:0] page;
        page = fresh_page();
        round_pages[page_key_of(pasid, page)] = page_key_of(pasid, page);
        hold_page(pasid, page);
        void'(request(bank_queue(e % BANKS, 44), 1, 0, pasid, page, 0, 0, round == 0 ? 3 : -1));
      end
      wait_host_total(requests_before + ENTRIES, 3000, what);

      // EVERY TAG SENT
      // The held requests keep their entries, so each takes one of its own.
      // A tag that none of them took belongs to an entry held with nothing
      // outstanding, which no completion or release will ever free.
      begin
        bit used[ENTRIES];
        foreach (host_pending[i]) begin
          if (round_pages.exists(host_pending[i].key[ACCESS_BITS +: PASID_BITS+VPAGE_BITS])) used[host_pending[i].tag] = 1;
        end
        for (int t = 0; t < ENTRIES; t++) begin
          if (!used[t]) bench_fail($sformatf("%s: tag %0d went to none of %0d held translations, so its entry is held with nothing outstanding",
                                             what, t, ENTRIES));
        end
      end

      // ANSWER OR LOSE BY TAG
      lost = 0;
      foreach (host_pending[i]) begin
        if (round_pages.exists(host_pending[i].key[ACCESS_BITS +: PASID_BITS+VPAGE_BITS])) begin
          if (round == 0 || host_pending[i].tag[2] == 0) begin
            host_pending[i].answer = ANSWER_DROP;
            lost++;
          end else begin
            host_pending[i].answer = ANSWER_NORMAL;
            host_pending[i].due = pcie_cycle;
          end
        end
      end
      if (lost != (round == 0 ? ENTRIES : ENTRIES / 2)) stop($sformatf("%s: %0d translations lost", what, lost));
      wait_drain(4000, what);

      // The last release comes at most five tick lengths after the last timeout.
      cycles(int'(5.0 * tick / core_period_ns) + 100);
    end

    // EVERY ENTRY SERVES AGAIN
    what = "every entry back after the timeouts";
    requests_before = host_requests;
    for (int i = 0; i < ENTRIES + 8; i++) begin
      pages.push_back(fresh_page());
      hold_page(pasid, pages[i]);
      void'(request(bank_queue(i % BANKS, 45), 1, 0, pasid, pages[i]));
    end
    wait_parked(ENTRIES + 8, 4000, what);
    cycles(60);
    if (host_requests - requests_before != ENTRIES) begin
      bench_fail($sformatf("%s: %0d translation requests outstanding, expected %0d", what,
                           host_requests - requests_before, ENTRIES));
    end
    foreach (pages[i]) release_page(pasid, pages[i]);
    wait_drain(6000, what);
  endtask

  // NEW SCALE AFTER EVERY TAG COMPLETES
  // Sixty-four held translations fill the table and are then answered. Every
  // tag is idle again once its completion has arrived, so a new scale of 3
  // written right after must apply to the next translation, which the host
  // answers after two and a half of the new tick lengths.
  task automatic scale_after_every_tag(int scale_after);
    bit [PASID_BITS-1:0] pasid;
    bit [VPAGE_BITS-1:0] pages[ENTRIES];
    bit [VPAGE_BITS-1:0] page;
    PagePolicy policy;
    int requests_before;
    int left;
    string what;
    what = "new scale after every tag completed";
    pasid = queue_pasid(15);
    requests_before = host_requests;
    for (int e = 0; e < ENTRIES; e++) begin
      pages[e] = fresh_page();
      hold_page(pasid, pages[e]);
      void'(request(bank_queue(e % BANKS, 48), 1, 0, pasid, pages[e], 0, 0, 0));
    end
    wait_host_total(requests_before + ENTRIES, 3000, what);
    left = requests_left;
    for (int e = 0; e < ENTRIES; e++) release_page(pasid, pages[e]);
    wait_left(left + ENTRIES, 2000, what);

    // PROBE ON THE NEW SCALE
    configure(CFG_TIMEOUT, 0, 0, 0, 3);
    page = fresh_page();
    policy = policy_of(page_key_of(pasid, page));
    policy.answer = ANSWER_LATE;
    policy.late_cycles = int'(2.5 * 128.0);
    void'(request(bank_queue(0, 49), 1, 0, pasid, page, 0, 0, 0));
    wait_drain(3000, what);
    configure(CFG_TIMEOUT, 0, 0, 0, scale_after);
    wait_source(1000);
    cycles(int'(SETTLE_NS / core_period_ns));
  endtask

  // NEW SCALE WHILE A TRANSLATION IS OUTSTANDING
  // Scale 0 is written while a translation sent at scale 2 waits for its
  // completion. The translation keeps scale 2, so its completion after two
  // and a half of those tick lengths, far past a timeout of scale 0, is
  // still used. Scale 0 takes effect once that tag is idle, so a lost
  // translation sent next times out within four ticks of scale 0.
  task automatic scale_while_outstanding();
    bit [PASID_BITS-1:0] pasid;
    bit [VPAGE_BITS-1:0] page;
    PagePolicy policy;
    real sent_ns;
    real bound_ns;
    int id;
    string what;
    what = "new scale while a translation is outstanding";
    pasid = queue_pasid(14);

    // SLOW COMPLETION ON THE OLD SCALE
    page = fresh_page();
    policy = policy_of(page_key_of(pasid, page));
    policy.answer = ANSWER_LATE;
    policy.late_cycles = int'(2.5 * 64.0);
    void'(request(bank_queue(2, 50), 1, 0, pasid, page, 0, 0, 0));
    wait_host_requests(key_of(pasid, page, 0), 1, 2000, what);
    configure(CFG_TIMEOUT, 0, 0, 0, 0);
    wait_drain(3000, what);

    // LOST COMPLETION ON THE NEW SCALE
    page = fresh_page();
    policy = policy_of(page_key_of(pasid, page));
    policy.answer = ANSWER_DROP;
    id = request(bank_queue(2, 50), 1, 0, pasid, page, 0, 0, 3);
    watched[id] = 1;
    wait_host_requests(key_of(pasid, page, 0), 1, 2000, what);
    sent_ns = $realtime;
    bound_ns = 4.0 * 16.0 + SETTLE_NS;
    while (!watch_egr_first.exists(id)) begin
      @(posedge clk_core);
      if ($realtime > sent_ns + bound_ns) begin
        stop($sformatf("%s: the lost translation had not timed out %0.0f ns after its request", what, bound_ns));
      end
    end
    wait_drain(3000, what);
    configure(CFG_TIMEOUT, 0, 0, 0, 2);
    wait_source(1000);
    cycles(int'(SETTLE_NS / core_period_ns));
  endtask

  // RUN: FAULTS
  task automatic fault_case(int queue, int result, bit [3:0] grant, int answer, int late, int accesses[$],
                            int expected[$], string what);
    bit [VPAGE_BITS-1:0] page;
    bit [PASID_BITS-1:0] pasid;
    PagePolicy policy;
    page = fresh_page();
    pasid = queue_pasid(queue);
    policy = policy_of(page_key_of(pasid, page));
    policy.result = result;
    policy.grant = grant;
    policy.answer = answer;
    policy.late_cycles = late;
    foreach (accesses[i]) void'(request(queue, rng.range(1, 4), accesses[i], pasid, page, 0, 0, expected[i]));
    note(what);
  endtask

  // A new timeout scale written after ordinary traffic, with every
  // translation completed, must apply to the next translation. A tag left
  // outstanding after its completion would keep the reset scale of 12, so a
  // lost completion would time out about 200 us later.
  task automatic scale_after_traffic(int scale);
    bit [VPAGE_BITS-1:0] page;
    PagePolicy policy;
    real tick;
    real sent_ns;
    real bound_ns;
    int id;
    string what;
    what = "timeout scale written after traffic";

    // ORDINARY TRAFFIC AT THE RESET SCALE
    for (int i = 0; i < 60; i++) random_request(rng.range(0, 31), random_beats(50), 100, 30, 0, 0);
    wait_drain(8000, what);

    // NEW SCALE WITH NOTHING OUTSTANDING
    configure(CFG_TIMEOUT, 0, 0, 0, scale);
    wait_source(1000);
    cycles(int'(SETTLE_NS / core_period_ns));

    // LOST COMPLETION ON THE NEW TICK
    tick = real'(1 << (scale + 4));
    page = fresh_page();
    policy = policy_of(page_key_of(queue_pasid(11), page));
    policy.answer = ANSWER_DROP;
    id = request(11, 2, 0, queue_pasid(11), page, 0, 0, 3);
    watched[id] = 1;
    wait_host_requests(key_of(queue_pasid(11), page, 0), 1, 2000, what);
    sent_ns = $realtime;
    bound_ns = 4.0 * tick + SETTLE_NS;
    while (!watch_egr_first.exists(id)) begin
      @(posedge clk_core);
      if ($realtime > sent_ns + bound_ns) begin
        stop($sformatf("%s: the lost translation had not timed out %0.0f ns after its request, four ticks of scale %0d plus %0.0f ns",
                       what, bound_ns, scale, SETTLE_NS));
      end
    end
    $display("%s: the timed out request left %0.0f ns after its translation request, bound %0.0f ns",
             what, $realtime - sent_ns, bound_ns);
    if (watch_egr_status[id] != 3) begin
      bench_fail($sformatf("%s: the lost translation's request left with status %0d, expected 3", what, watch_egr_status[id]));
    end
    wait_drain(4000, what);
  endtask

  // COMPLETIONS HELD BEHIND A LOW ATS_RX_READY
  // Egress is stopped once request S has reached the top's buffer. The
  // invalidation of S's page then waits for its clear, and a second one
  // holds every message behind it at clk_core. Four cycles after the second
  // was taken the host answers a batch of translations, one a cycle and a
  // fraction of a tick after each request, so ats_rx_ready falls and the
  // last answers wait at the host until egress resumes eight tick lengths
  // later. Those cycles count toward no lifetime, so every completion taken
  // within three tick lengths of cycles with ats_rx_ready high must be used,
  // the ones that the host held included, and one taken after four of them
  // must be dropped.
  task automatic held_completions(int scale, int count);
    bit [VPAGE_BITS-1:0] page_s;
    bit [VPAGE_BITS-1:0] pages[$];
    int ids[$];
    int expected[$];
    real taken_ticks[$];
    real waited_ticks[$];
    real tick;
    real completion_ns;
    real stall_end_ns;
    int requests_before;
    int sent;
    int in_time;
    int held_long;
    int late;
    int waited;
    string what;
    what = $sformatf("completions held behind a low ats_rx_ready, scale %0d", scale);
    tick = real'(1 << (scale + 4));
    configure(CFG_TIMEOUT, 0, 0, 0, scale);
    wait_source(1000);
    cycles(int'(SETTLE_NS / core_period_ns));
    host_latency_min = 4;
    host_latency_max = 8;

    // REQUEST S WAITS ON EGRESS
    sink_pattern.set(READY_LOW);
    page_s = fresh_page();
    completion_ns = last_completion_ns;
    void'(request(60, 1, 0, queue_pasid(60), page_s, 0, 0, 0));
    wait_host_requests(key_of(queue_pasid(60), page_s, 0), 1, 2000, what);
    while (last_completion_ns == completion_ns) @(posedge clk_core);
    cycles(40);

    // TRANSLATIONS HELD BY THE HOST
    requests_before = host_requests;
    for (int i = 0; i < count; i++) begin
      pages.push_back(fresh_page());
      hold_page(queue_pasid(i), pages[i]);
      ids.push_back(request(64 + i, 1, 0, queue_pasid(i), pages[i]));
      watched[ids[i]] = 1;
    end
    wait_host_total(requests_before + count, 2000, what);
    pcie_cycles(int'(0.2 * tick));

    // TWO INVALIDATIONS, THEN THE ANSWERS
    sent = host_inv_sent;
    queue_invalidation(1, queue_pasid(60), page_s, 0);
    queue_invalidation(1, queue_pasid(61), fresh_page(), 0);
    while (host_inv_sent < sent + 2) @(posedge clk_pcie);
    pcie_cycles(4);
    foreach (pages[i]) release_page(queue_pasid(i), pages[i]);

    // EGRESS HELD FOR EIGHT TICK LENGTHS
    stall_end_ns = $realtime + 8.0 * tick;
    while ($realtime < stall_end_ns) @(posedge clk_core);
    sink_pattern.set(READY_ALWAYS);
    waited = 0;
    foreach (pages[i]) begin
      if (!page_tag.exists(pages[i])) stop($sformatf("%s: no translation request for request %0d", what, ids[i]));
      while (tag_sent_ns[page_tag[pages[i]]] == page_sent_ns[pages[i]] && tag_taken_ns[page_tag[pages[i]]] < 0.0) begin
        @(posedge clk_pcie);
        if (++waited > int'(8.0 * tick)) stop($sformatf("%s: the host's answers not taken %0d cycles after egress resumed", what, waited));
      end
    end

    // OUTCOME BY CYCLES WITH ATS_RX_READY HIGH
    // The tag record takes the send a cycle after its transfer, so a
    // completion one cycle past four tick lengths may still be used.
    in_time = 0;
    held_long = 0;
    late = 0;
    foreach (pages[i]) begin
      int tag;
      real open;
      expected.push_back(-1);
      taken_ticks.push_back(-1.0);
      waited_ticks.push_back(-1.0);
      tag = page_tag[pages[i]];
      if (tag_sent_ns[tag] != page_sent_ns[pages[i]]) continue;
      if (tag_taken_open[tag] < 0) begin
        expected[i] = 3;
        late++;
        continue;
      end
      open = real'(tag_taken_open[tag] - page_sent_open[pages[i]]);
      if (open < 3.0 * tick) begin
        expected[i] = 0;
        taken_ticks[i] = open / tick;
        waited_ticks[i] = (tag_taken_ns[tag] - page_sent_ns[pages[i]]) / tick;
        in_time++;
        if (waited_ticks[i] > 4.0) held_long++;
      end else if (open > 4.0 * tick + 1.0) begin
        expected[i] = 3;
        late++;
      end
    end
    if (in_time < 8 || held_long == 0) begin
      bench_fail($sformatf("%s: %0d of %0d completions taken within three tick lengths, %0d of them more than four tick lengths after their request; expected 8 or more and at least one",
                           what, in_time, count, held_long));
    end
    wait_drain(8000, what);

    foreach (ids[i]) begin
      if (expected[i] < 0 || watch_egr_status[ids[i]] == expected[i]) continue;
      if (expected[i] == 0) begin
        bench_fail($sformatf("%s: request %0d (tag %0d) left with status %0d, but its completion was taken %0.2f tick lengths of cycles with ats_rx_ready high after its request (%0.2f in all)",
                             what, ids[i], page_tag[pages[i]], watch_egr_status[ids[i]], taken_ticks[i], waited_ticks[i]));
      end else begin
        bench_fail($sformatf("%s: request %0d (tag %0d) left with status %0d, but its completion was taken after the timeout",
                             what, ids[i], page_tag[pages[i]], watch_egr_status[ids[i]]));
      end
    end
    $display("%s: %0d of %0d completions taken within three tick lengths, %0d of them held past four, %0d after four",
             what, in_time, count, held_long, late);

    // Late tags are held for a second lifetime before the scale can change.
    cycles(int'(9.0 * tick / core_period_ns));
    host_latency_min = 20;
    host_latency_max = 40;
  endtask

  // ANSWERS IN THE CYCLE AFTER THE REQUEST
  // The host answers each translation request in the clk_pcie cycle right
  // after its transfer on ats_tx_, which is the cycle in which the tag
  // record takes the send. Every such completion must be used.
  task automatic prompt_answers(int count);
    int prompt;
    string what;
    what = "answers in the cycle after the request";
    host_latency_min = 0;
    host_latency_max = 0;
    prompt = 0;
    for (int i = 0; i < count; i++) begin
      bit [VPAGE_BITS-1:0] page;
      bit [PASID_BITS-1:0] pasid;
      int queue;
      int id;
      int tag;
      int waited;
      queue = rng.range(0, QUEUES - 1);
      page = fresh_page();
      pasid = queue_pasid(queue);
      id = request(queue, 1, 0, pasid, page, 0, 0, 0);
      watched[id] = 1;
      wait_host_requests(key_of(pasid, page, 0), 1, 2000, what);
      tag = page_tag[page];
      waited = 0;
      while (tag_taken_ns[tag] < 0.0) begin
        @(posedge clk_pcie);
        if (++waited > 200) stop($sformatf("%s: no completion taken for tag %0d within %0d cycles", what, tag, waited));
      end
      if (tag_taken_edge[tag] == tag_sent_edge[tag] + 1) prompt++;
      wait_drain(4000, what);
      if (watch_egr_status[id] != 0) begin
        bench_fail($sformatf("%s: request %0d (tag %0d) left with status %0d, but its completion was taken %0d cycles after its request",
                             what, id, tag, watch_egr_status[id], tag_taken_edge[tag] - tag_sent_edge[tag]));
      end
    end
    if (prompt < count / 2) begin
      bench_fail($sformatf("%s: only %0d of %0d completions taken in the cycle after their request", what, prompt, count));
    end
    $display("%s: %0d of %0d completions taken in the cycle after their request", what, prompt, count);
    host_latency_min = 20;
    host_latency_max = 40;
  endtask

  // ANSWERS HELD BEHIND A LOW ATS_RX_READY
  // One-beat requests on 48 keys of queues drawn over all 256, a host that
  // answers 2 to 30 cycles after each request, an invalidation about every
  // 33 cycles and egress stalls of up to 400 cycles. Invalidations wait for
  // their clear behind the stalled egress, so ats_rx_ready stays low for
  // hundreds of cycles and the host's answers wait in its queue. A tag whose
  // lifetime ran meanwhile would go out again for another page while its
  // old answer still waits, and that answer would then translate the new
  // request.
  task automatic answers_behind_low_ready(int count);
    int key_queue[48];
    bit [VPAGE_BITS-1:0] key_page[48];
    bit taken[QUEUES];
    string what;
    what = "answers held behind a low ats_rx_ready";
    host_latency_min = 2;
    host_latency_max = 30;
    sink_pattern.set(READY_BURSTS, 0, 1, 250, 1, 400);
    rx_low_longest = 0;
    foreach (key_queue[k]) begin
      int queue;
      queue = rng.range(0, QUEUES - 1);
      while (taken[queue]) queue = (queue + 1) % QUEUES;
      taken[queue] = 1;
      key_queue[k] = queue;
      key_page[k] = fresh_page();
    end
    for (int i = 0; i < count; i++) begin
      int k;
      k = rng.range(0, 47);
      void'(request(key_queue[k], 1, 0, queue_pasid(key_queue[k]), key_page[k]));
    end

    // INVALIDATIONS WHILE INGRESS RUNS
    while (!source_idle()) begin
      int k;
      pcie_cycles(rng.range(1, 65));
      k = rng.range(0, 47);
      queue_invalidation(rng.chance(80), queue_pasid(key_queue[k]), key_page[k], rng.range(0, 2));
    end
    wait_drain(40000, what);
    $display("%s: %0d requests, ats_rx_ready low for up to %0d cycles at a time", what, count, rx_low_longest);
  endtask

  // RUN: HELD ANSWERS
  // The traffic of answers_behind_low_ready alone and twice as long, for
  // trying seeds. It is not among the listed runs.
  task automatic run_held_answers();
    host_latency_min = 20;
    host_latency_max = 40;
    sink_pattern.set(READY_ALWAYS);
    host_tx_pattern.set(READY_RANDOM, 80);
    power_on();
    configure(CFG_TIMEOUT, 0, 0, 0, 2);
    wait_source(1000);
    cycles(int'(SETTLE_NS / core_period_ns));
    answers_behind_low_ready(3000);
  endtask

  task automatic run_faults();
    real tick;
    int late_cycles;
    host_latency_min = 20;
    host_latency_max = 40;
    sink_pattern.set(READY_RANDOM, 80);
    host_tx_pattern.set(READY_RANDOM, 80);
    power_on();

    // SHORT TIMEOUT: tick 64 cycles, timeout after 192 to 256, release after 448 to 512
    tick = 64.0;
    scale_after_traffic(2);

    for (int scale = 1; scale <= 3; scale++) held_completions(scale, rng.range(24, 33));
    configure(CFG_TIMEOUT, 0, 0, 0, 2);
    wait_source(1000);
    cycles(int'(SETTLE_NS / core_period_ns));

    // PROMPT HOST, LONG EGRESS STALLS AND FREQUENT INVALIDATIONS
    // An invalidation every 33 cycles on average often waits for its clear
    // behind stopped egress, so completions wait in the input stage for
    // several ticks. Every one taken within three tick lengths must be used.
    host_latency_min = 10;
    host_latency_max = 40;
    sink_pattern.set(READY_BURSTS, 0, 20, 200, 50, 400);
    for (int i = 0; i < 400; i++) begin
      random_request(rng.range(0, 31), random_beats(60), 30, 20, rng.range(0, 2), 10);
      if (i % 4 == 0) begin
        int queue;
        queue = rng.range(0, 31);
        queue_invalidation(rng.chance(80), queue_pasid(queue), queue_page[queue] ^ VPAGE_BITS'(rng.range(0, 3)),
                           rng.range(0, 2), pcie_cycle + 33 * (i / 4));
      end
    end
    wait_drain(40000, "completions behind stalled invalidations");
    answers_behind_low_ready(1500);
    host_latency_min = 20;
    host_latency_max = 40;
    sink_pattern.set(READY_RANDOM, 80);

    fault_case(0, 1, 4'hf, ANSWER_NORMAL, 0, '{0, 1, 2}, '{1, 1, 1}, "unsupported request");
    fault_case(1, 2, 4'hf, ANSWER_NORMAL, 0, '{0, 4}, '{1, 1}, "completer abort");
    fault_case(2, 0, 4'b0001, ANSWER_NORMAL, 0, '{0, 1, 2, 4, 0}, '{0, 1, 1, 1, 0}, "read only");
    fault_case(3, 0, 4'b1110, ANSWER_NORMAL, 0, '{0, 1}, '{1, 1}, "no read");
    fault_case(4, 0, 4'b0011, ANSWER_NORMAL, 0, '{1, 3, 0, 1}, '{0, 1, 0, 0}, "read and write");
    fault_case(5, 0, 4'b1111, ANSWER_NORMAL, 0, '{7, 6, 5}, '{0, 0, 0}, "every access");
    fault_case(6, 0, 4'b1001, ANSWER_NORMAL, 0, '{4, 2}, '{0, 1}, "privileged read");
    fault_case(7, 0, 4'hf, ANSWER_DROP, 0, '{0, 1}, '{3, 3}, "dropped completion");
    fault_case(8, 0, 4'hf, ANSWER_LATE, int'(6.0 * tick), '{0}, '{3}, "late completion");
    fault_case(9, 0, 4'hf, ANSWER_LATE, int'(2.5 * tick), '{0, 0}, '{0, 0}, "slow completion inside the timeout");
    fault_case(10, 1, 4'hf, ANSWER_LATE, int'(6.5 * tick), '{0}, '{3}, "late fault");
    wait_drain(8000, "fault cases");

    // LOST COMPLETION OF AN INVALIDATED TRANSLATION
    // The invalidation sends the waiter back for a fresh translation, which
    // is lost as well, so the waiter times out.
    for (int i = 0; i < 3; i++) begin
      bit [VPAGE_BITS-1:0] page;
      bit [PASID_BITS-1:0] pasid;
      PagePolicy policy;
      page = fresh_page();
      pasid = queue_pasid(12 + i);
      policy = policy_of(page_key_of(pasid, page));
      policy.answer = ANSWER_DROP;
      void'(request(12 + i, 2, 0, pasid, page, 0, 0, 3));
      wait_host_requests(key_of(pasid, page, 0), 1, 2000, "lost invalidated translation");
      cycles(20);
      queue_invalidation(1, pasid, page, 0);
      wait_host_requests(key_of(pasid, page, 0), 2, 2000, "fresh translation after an invalidation");
    end
    wait_drain(4000, "lost invalidated translations");

    // SLOW COMPLETIONS ON A REUSED TAG
    // With one translation at a time, each takes the lowest free entry and
    // so the tag of the one before. Each completion comes after two and a
    // half tick lengths, inside the timeout of its own request.
    cycles(int'(9.0 * tick / core_period_ns));
    for (int i = 0; i < 6; i++) begin
      fault_case(12, 0, 4'hf, ANSWER_LATE, int'(2.5 * tick), '{0}, '{0}, "slow completion on a reused tag");
      wait_drain(2000, "slow completion on a reused tag");
    end

    // MORE TIMEOUTS THAN ENTRIES
    for (int i = 0; i < ENTRIES + 12; i++) begin
      bit [VPAGE_BITS-1:0] page;
      PagePolicy policy;
      page = fresh_page();
      policy = policy_of(page_key_of(queue_pasid(i), page));
      policy.answer = i % 5 == 0 ? ANSWER_LATE : ANSWER_DROP;
      policy.late_cycles = int'(5.5 * tick);
      void'(request(16 + i % 16, 1, 0, queue_pasid(i), page, 0, 0, 3));
      if (i % 8 == 0) random_request(48 + i % 8, 2, 100, 0, 0, 0);
    end
    wait_drain(20000, "timeouts past the table");
    every_tag_timeout(tick);
    scale_after_every_tag(2);
    scale_while_outstanding();

    // RANDOM FAULTS IN TRAFFIC
    host_fault_percent = 15;
    host_drop_percent = 4;
    host_late_percent = 4;
    host_late_cycles = int'(6.0 * tick);
    for (int i = 0; i < 500; i++) random_request(rng.range(0, 31), random_beats(50), 30, 30, rng.range(0, 2), 10);
    wait_drain(40000, "random faults");
    host_fault_percent = 0;
    host_drop_percent = 0;
    host_late_percent = 0;

    // RELEASE WHILE MESSAGES TO CLK_CORE ARE HELD
    cycles(int'(10.0 * tick / core_period_ns));
    configure(CFG_TIMEOUT, 0, 0, 0, 0);
    wait_source(1000);
    cycles(int'(SETTLE_NS / core_period_ns));
    for (int round = 0; round < 2; round++) begin
      held_messages($sformatf("releases behind held messages, round %0d", round), 3, 12, 0);
    end

    // COMPLETIONS AROUND THE RELEASE
    // The host answers seven to eight and a half tick lengths after each
    // request, around the release of its tag and mostly outside the host's
    // bound. The one-beat requests are all looked up before the first
    // release, and none follows until every answer is in, so no tag is used
    // again and every completion must be dropped.
    for (int round = 0; round < 3; round++) begin
      for (int i = 0; i < 32; i++) begin
        bit [VPAGE_BITS-1:0] page;
        PagePolicy policy;
        page = fresh_page();
        policy = policy_of(page_key_of(queue_pasid(16 + i), page));
        policy.answer = ANSWER_LATE;
        policy.late_cycles = rng.range(112, 136);
        void'(request(16 + i, 1, 0, queue_pasid(16 + i), page, 0, 0, 3));
      end
      wait_source(1000);
      cycles(int'(160.0 / core_period_ns));
      wait_drain(4000, "completions around the release");
    end

    // TIMEOUTS BEHIND HELD MESSAGES
    run_timeout_held();
    prompt_answers(8);
    scale_taken_while_refused(32, 1);
  endtask

  // NEW SCALE TAKEN WHILE ATS_RX_READY IS LOW
  // Scale 0 is in force and egress is stopped with request S in the top's
  // buffer. Fifteen invalidations, the first covering S, fill the way toward
  // clk_core, so ats_rx_ready falls. The new scale is then taken with no tag
  // in use, and two translation requests leave while ats_rx_ready is still
  // low. A tick left over from scale 0 must not count for them. The host
  // loses the first one and answers the second after 2.75 tick lengths of
  // cycles with ats_rx_ready high, so the first must time out within three
  // to four tick lengths and the second must be used. Probe requests, one
  // every 24 cycles, then show when the lost one's tag is free again.
  // Each round starts the burst at another phase of the scale 0 tick, so
  // one round in sixteen finds a tick pending when ats_rx_ready falls.
  task automatic scale_taken_while_refused(int rounds, int scale);
    bit [PASID_BITS-1:0] pasid;
    real tick;
    real timeout_low;
    real timeout_high;
    real reuse_low;
    real reuse_high;
    string what;
    what = $sformatf("scale %0d taken while ats_rx_ready is low", scale);
    tick = real'(1 << (scale + 4));
    pasid = queue_pasid(70);
    timeout_low = 1.0e9;
    timeout_high = 0.0;
    reuse_low = 1.0e9;
    reuse_high = 0.0;
    host_latency_min = 8;
    host_latency_max = 20;
    sink_pattern.set(READY_ALWAYS);
    host_tx_pattern.set(READY_ALWAYS);
    configure(CFG_TIMEOUT, 0, 0, 0, 0);
    wait_source(1000);
    cycles(int'(SETTLE_NS / core_period_ns));

    for (int round = 0; round < rounds; round++) begin
      bit [VPAGE_BITS-1:0] page_s;
      bit [VPAGE_BITS-1:0] page_lost;
      bit [VPAGE_BITS-1:0] page_answered;
      PagePolicy policy;
      real completion_ns;
      real lost_sent_ns;
      longint lost_open;
      longint answered_open;
      longint left_open;
      longint reuse_open;
      int lost_id;
      int answered_id;
      int lost_tag;
      int probes;
      int waited;
      int low;

      // REQUEST S WAITS ON EGRESS
      sink_pattern.set(READY_LOW);
      page_s = fresh_page();
      completion_ns = last_completion_ns;
      void'(request(70, 1, 0, pasid, page_s, 0, 0, 0));
      wait_host_requests(key_of(pasid, page_s, 0), 1, 2000, what);
      waited = 0;
      while (last_completion_ns == completion_ns) begin
        @(posedge clk_core);
        if (++waited > 1000) stop($sformatf("%s, round %0d: no completion for S", what, round));
      end
      cycles(40);

      // INVALIDATIONS AT THE ROUND'S PHASE
      waited = 0;
      do begin
        @(posedge clk_pcie);
        if (++waited > 1000) stop($sformatf("%s, round %0d: ats_rx_ready stayed low before the burst", what, round));
      end while (!(ats_rx_ready === 1'b1 && rx_open_cycles % 16 == round % 16));
      queue_invalidation(1, pasid, page_s, 0, pcie_cycle);
      for (int i = 0; i < 14; i++) queue_invalidation(1, queue_pasid(71), fresh_page(), 0, pcie_cycle);
      low = 0;
      waited = 0;
      while (low < 8) begin
        @(posedge clk_pcie);
        low = ats_rx_ready === 1'b1 ? 0 : low + 1;
        if (++waited > 400) stop($sformatf("%s, round %0d: ats_rx_ready did not fall behind the invalidations", what, round));
      end

      // NEW SCALE, THEN TWO TRANSLATIONS WHILE REFUSED
      configure(CFG_TIMEOUT, 0, 0, 0, scale);
      wait_source(1000);
      cycles(int'(SCALE_TAKE_NS / core_period_ns) + 8);
      page_lost = fresh_page();
      policy = policy_of(page_key_of(pasid, page_lost));
      policy.answer = ANSWER_DROP;
      page_answered = fresh_page();
      hold_page(pasid, page_answered);
      lost_id = request(71, 1, 0, pasid, page_lost, 0, 0, 3);
      answered_id = request(72, 1, 0, pasid, page_answered, 0, 0, 0);
      watched[lost_id] = 1;
      watched[answered_id] = 1;
      wait_host_requests(key_of(pasid, page_lost, 0), 1, 2000, what);
      wait_host_requests(key_of(pasid, page_answered, 0), 1, 2000, what);
      if (ats_rx_ready === 1'b1) begin
        bench_fail($sformatf("%s, round %0d: ats_rx_ready rose before both translation requests had left", what, round));
      end
      lost_tag = page_tag[page_lost];
      lost_sent_ns = page_sent_ns[page_lost];
      lost_open = page_sent_open[page_lost];
      answered_open = page_sent_open[page_answered];
      cycles(20);
      sink_pattern.set(READY_ALWAYS);

      // ANSWER INSIDE THREE TICK LENGTHS
      waited = 0;
      while (rx_open_cycles < answered_open + longint'(2.75 * tick)) begin
        @(posedge clk_pcie);
        if (++waited > int'(20.0 * tick) + 2000) stop($sformatf("%s, round %0d: ats_rx_ready stayed low", what, round));
      end
      release_page(pasid, page_answered);

      // TIMEOUT OF THE LOST ONE
      // The model holds the answered request to its completion, which must
      // be taken inside three tick lengths for the round to count.
      waited = 0;
      while (tag_taken_open[page_tag[page_answered]] < 0) begin
        @(posedge clk_pcie);
        if (++waited > int'(8.0 * tick)) stop($sformatf("%s, round %0d: the answer was never taken", what, round));
      end
      if (real'(tag_taken_open[page_tag[page_answered]] - answered_open) >= 3.0 * tick) begin
        bench_fail($sformatf("%s, round %0d: the answer was taken %0d cycles with ats_rx_ready high after its request, not inside three tick lengths",
                             what, round, tag_taken_open[page_tag[page_answered]] - answered_open));
      end
      waited = 0;
      while (!watch_egr_first.exists(lost_id)) begin
        @(posedge clk_core);
        if (++waited > int'(8.0 * tick / core_period_ns) + 2000) stop($sformatf("%s, round %0d: the lost translation never timed out", what, round));
      end
      left_open = rx_open_cycles - lost_open;
      if (real'(left_open) / tick < timeout_low) timeout_low = real'(left_open) / tick;
      if (real'(left_open) / tick > timeout_high) timeout_high = real'(left_open) / tick;
      if (real'(left_open) > 4.0 * tick + 64.0) begin
        bench_fail($sformatf("%s, round %0d: the lost translation's request left %0d cycles with ats_rx_ready high after it, more than 64 past four tick lengths",
                             what, round, left_open));
      end

      // RELEASE SEEN BY PROBES
      reuse_open = -1;
      probes = 0;
      while (reuse_open < 0) begin
        if (real'(rx_open_cycles - lost_open) > 8.0 * tick + 100.0) begin
          bench_fail($sformatf("%s, round %0d: tag %0d not sent again %0d cycles with ats_rx_ready high after its lost request, more than 100 past eight tick lengths",
                               what, round, lost_tag, rx_open_cycles - lost_open));
          break;
        end
        void'(request(73 + probes % 8, 1, 0, pasid, fresh_page(), 0, 0, 0));
        probes++;
        repeat (24) begin
          @(posedge clk_core);
          if (tag_sent_ns[lost_tag] != lost_sent_ns) begin
            reuse_open = rx_open_cycles - lost_open;
            break;
          end
        end
      end
      if (reuse_open >= 0) begin
        if (real'(reuse_open) / tick < reuse_low) reuse_low = real'(reuse_open) / tick;
        if (real'(reuse_open) / tick > reuse_high) reuse_high = real'(reuse_open) / tick;
      end
      wait_drain(4000, what);

      // SCALE 0 AGAIN
      // The model takes the old scale back only once the lost tag may no
      // longer be in use, eight tick lengths after its request.
      waited = 0;
      while (real'(rx_open_cycles - lost_open) < 8.0 * tick + 64.0) begin
        @(posedge clk_pcie);
        if (++waited > int'(10.0 * tick) + 2000) stop($sformatf("%s, round %0d: ats_rx_ready stayed low", what, round));
      end
      configure(CFG_TIMEOUT, 0, 0, 0, 0);
      wait_source(1000);
      cycles(int'(SCALE_TAKE_NS / core_period_ns) + 8);
    end
    $display("%s: %0d rounds, lost translations left %0.2f to %0.2f tick lengths after their request, their tags went out again after %0.2f to %0.2f",
             what, rounds, timeout_low, timeout_high, reuse_low, reuse_high);
    host_latency_min = 20;
    host_latency_max = 40;
  endtask

  // Egress is stopped with a covered request in the top's buffer, so the
  // first invalidation stays in the banks, and the second holds every
  // message behind it at clk_core. At scale 0 (tick 16 cycles) a request
  // times out 48 to 64 cycles after it is sent and its tag is released 112
  // to 128 cycles after it. Some requests are answered after about six tick
  // lengths, past their timeout and inside the host's bound of seven, the
  // others never. Every late completion must be dropped, and every waiter
  // leaves with status 3 once egress resumes. With the answered requests
  // first, their timeouts still reach the way to clk_core before the lost
  // ones fill it. With the lost requests first, the answered ones time out
  // while that way is full.
  task automatic held_messages(string what, int answered, int lost, bit lost_first, int late_step = 2);
    bit [VPAGE_BITS-1:0] page;
    bit [PASID_BITS-1:0] pasid;
    page = fresh_page();
    pasid = queue_pasid(40);
    sink_pattern.set(READY_LOW);
    void'(request(40, 4, 0, pasid, page, 0, 0, 0));
    wait_host_requests(key_of(pasid, page, 0), 1, 2000, what);
    cycles(200);
    queue_invalidation(1, pasid, page, 0);
    queue_invalidation(1, queue_pasid(41), fresh_page(), 0);
    cycles(100);

    for (int group = 0; group < 2; group++) begin
      if ((group == 0) != lost_first) begin
        for (int i = 0; i < answered; i++) begin
          fault_case(16 + i, 0, 4'hf, ANSWER_LATE, 100 + late_step * i, '{0}, '{3}, "late completion behind held messages");
          if (i == 0 && group == 1) ing_queue[ing_queue.size() - 1].gap = 30;
        end
      end else begin
        for (int i = 0; i < lost; i++) begin
          fault_case(24 + i, 0, 4'hf, ANSWER_DROP, 0, '{0}, '{3}, "lost completion behind held messages");
          if (i == 0 && group == 1) ing_queue[ing_queue.size() - 1].gap = 30;
        end
      end
    end
    cycles(600);
    if (inv_outstanding == 0) stop($sformatf("%s: the invalidation completed while a covered beat was held", what));
    sink_pattern.set(READY_ALWAYS);
    wait_drain(8000, what);
  endtask

  // RUN: TIMEOUT HELD
  task automatic run_timeout_held();
    host_latency_min = 20;
    host_latency_max = 40;
    sink_pattern.set(READY_ALWAYS);
    host_tx_pattern.set(READY_ALWAYS);
    power_on();
    configure(CFG_TIMEOUT, 0, 0, 0, 0);
    wait_source(1000);
    cycles(200);
    for (int round = 0; round < 2; round++) begin
      held_messages($sformatf("timeouts behind held messages, round %0d", round), 4, 12, 1);
    end

    // Every tag above the lost ones is answered late, each 100 cycles after
    // its request, so that every completion meets its tag's held timeout.
    cycles(200);
    held_messages("timeouts behind held messages, every later tag", ENTRIES - 12, 12, 1, 0);
  endtask

  // SHARING WHILE EVERY ENTRY IS PENDING
  // Two banks each hold one request waiting on its own held page, and
  // requests to other pages in the other two banks take every other
  // translation entry. Every later request of the same key in those two
  // banks must join the waiting one without a lookup, so one translation
  // request serves each bank once its page is released. The banks then
  // change roles.
  task automatic share_with_full_table();
    bit [PASID_BITS-1:0] pasid;
    string what;
    what = "sharing while every entry is pending";
    pasid = queue_pasid(3);
    for (int half = 0; half < 2; half++) begin
      bit [VPAGE_BITS-1:0] share_page[2];
      bit [VPAGE_BITS-1:0] filler_pages[$];
      int requests_before;
      int waited;
      int left;
      requests_before = host_requests;

      // FIRST REQUEST IN EACH SHARING BANK
      for (int s = 0; s < 2; s++) begin
        share_page[s] = fresh_page();
        hold_page(pasid, share_page[s]);
        void'(request(bank_queue(2 * half + s, 50), 1, 0, pasid, share_page[s], 0, 0, 0));
      end
      for (int s = 0; s < 2; s++) wait_host_requests(key_of(pasid, share_page[s], 0), 1, 2000, what);
      cycles(20);

      // EVERY OTHER ENTRY TAKEN FROM THE OTHER BANKS
      for (int i = 0; i < ENTRIES - 2; i++) begin
        filler_pages.push_back(fresh_page());
        hold_page(pasid, filler_pages[i]);
        void'(request(bank_queue(2 * (1 - half) + i % 2, 51 + i % 8), 1, 0, pasid, filler_pages[i], 0, 0, 0));
      end
      waited = 0;
      while (host_requests - requests_before < ENTRIES) begin
        @(posedge clk_core);
        if (++waited > 4000) stop($sformatf("%s: %0d translation requests, expected %0d", what,
                                            host_requests - requests_before, ENTRIES));
      end
      cycles(20);

      // THE REST OF THE SHARING BANKS
      for (int i = 1; i < BANK_SLOTS; i++) begin
        for (int s = 0; s < 2; s++) void'(request(bank_queue(2 * half + s, 50), 1, 0, pasid, share_page[s], 0, 0, 0));
      end
      wait_source(2000);
      cycles(100);
      left = requests_left;
      for (int s = 0; s < 2; s++) release_page(pasid, share_page[s]);
      wait_left(left + 2 * BANK_SLOTS, 4000, what);
      for (int s = 0; s < 2; s++) begin
        if (host_requests_by_key[key_of(pasid, share_page[s], 0)] != 1) begin
          bench_fail($sformatf("%s: bank %0d sent %0d translation requests for one key, expected 1", what,
                               2 * half + s, host_requests_by_key[key_of(pasid, share_page[s], 0)]));
        end
      end
      foreach (filler_pages[i]) release_page(pasid, filler_pages[i]);
      wait_drain(6000, what);
    end
  endtask

  // EVERY ENTRY: KEY COMPARE
  // A lookup without a match takes the lowest free entry, so 64 new keys
  // fill the table. Every key has all of its pasid and page bits set
  // but six page bits that tell the keys apart. A second request of each key
  // from another bank must join the pending entry. An invalidation of a
  // key must make its pending entry stale, so that the request looks up
  // again at once and a fresh translation request goes out while the first
  // is still held. That needs free entries, so it is done for each half of
  // the table in turn, with held requests of another pasid in the first half
  // while the keys take the second.
  task automatic every_entry_keys();
    bit [PASID_BITS-1:0] pasid;
    bit [VPAGE_BITS-1:0] pages[ENTRIES];
    int earlier[ENTRIES];
    int requests_before;
    int left;
    int done;
    string what;
    pasid = '1;
    for (int e = 0; e < ENTRIES; e++) pages[e] = ~(VPAGE_BITS'(e) << 20);

    // JOIN FROM ANOTHER BANK
    what = "every entry joined from another bank";
    requests_before = host_requests;
    for (int e = 0; e < ENTRIES; e++) begin
      earlier[e] = host_requests_by_key.exists(key_of(pasid, pages[e], 0)) ? host_requests_by_key[key_of(pasid, pages[e], 0)] : 0;
      hold_page(pasid, pages[e]);
      void'(request(bank_queue(e % 2, 30), 1, 0, pasid, pages[e], 0, 0, 0));
    end
    wait_host_total(requests_before + ENTRIES, 3000, what);
    cycles(20);

    // Lookups wait while no entry is free, so entry 0 is answered first and
    // joined on its own afterwards. With one entry free the lookups pass one
    // at a time, a few cycles each.
    left = requests_left;
    release_page(pasid, pages[0]);
    wait_left(left + 1, 2000, what);
    for (int e = 1; e < ENTRIES; e++) void'(request(bank_queue(2 + e % 2, 30), 1, 0, pasid, pages[e], 0, 0, 0));
    wait_source(3000);
    cycles(600);
    for (int e = 1; e < ENTRIES; e++) release_page(pasid, pages[e]);
    wait_drain(6000, what);

    hold_page(pasid, pages[0]);
    void'(request(bank_queue(0, 30), 1, 0, pasid, pages[0], 0, 0, 0));
    wait_host_requests(key_of(pasid, pages[0], 0), earlier[0] + 2, 2000, what);
    void'(request(bank_queue(2, 30), 1, 0, pasid, pages[0], 0, 0, 0));
    wait_source(1000);
    cycles(100);
    release_page(pasid, pages[0]);
    wait_drain(3000, what);
    for (int e = 0; e < ENTRIES; e++) begin
      int count;
      count = host_requests_by_key[key_of(pasid, pages[e], 0)] - earlier[e];
      if (count != (e == 0 ? 2 : 1)) begin
        bench_fail($sformatf("%s: %0d translation requests for key %0d, expected %0d", what, count, e,
                             e == 0 ? 2 : 1));
      end
    end

    // INVALIDATION WHILE PENDING, ONE HALF AT A TIME
    for (int half = 0; half < 2; half++) begin
      bit [VPAGE_BITS-1:0] fillers[$];
      int first;
      what = $sformatf("every key invalidated while pending, keys %0d to %0d", half * ENTRIES / 2,
                       (half + 1) * ENTRIES / 2 - 1);
      first = half * ENTRIES / 2;
      requests_before = host_requests;
      if (half == 1) begin
        for (int i = 0; i < ENTRIES / 2; i++) begin
          fillers.push_back(fresh_page());
          hold_page(queue_pasid(4), fillers[i]);
          void'(request(bank_queue(i % 2, 31), 1, 0, queue_pasid(4), fillers[i], 0, 0, 0));
        end
        wait_host_total(requests_before + ENTRIES / 2, 3000, what);
      end
      for (int e = first; e < first + ENTRIES / 2; e++) begin
        earlier[e] = host_requests_by_key[key_of(pasid, pages[e], 0)];
        hold_page(pasid, pages[e]);
        void'(request(bank_queue(2 + e % 2, 31), 1, 0, pasid, pages[e], 0, 0, 0));
      end
      wait_host_total(requests_before + ENTRIES / 2 + fillers.size(), 3000, what);
      if (half == 1) begin
        left = requests_left;
        foreach (fillers[i]) release_page(queue_pasid(4), fillers[i]);
        wait_left(left + fillers.size(), 2000, what);
      end
      cycles(20);

      // Keys are invalidated one by one, those whose tag has bit 2 set first,
      // so that every entry with bit 2 clear is invalidated while the entry
      // four places up is already stale. The tags are read off the requests.
      requests_before = host_requests;
      for (int pass = 0; pass < 2; pass++) begin
        int count;
        count = 0;
        done = host_inv_done;
        foreach (host_pending[i]) begin
          bit [VPAGE_BITS-1:0] page;
          page = host_pending[i].key[ACCESS_BITS +: VPAGE_BITS];
          if (host_pending[i].key[ACCESS_BITS+VPAGE_BITS +: PASID_BITS] == pasid && host_pending[i].tag[2] == (pass == 0)
              && host_requests_by_key[key_of(pasid, page, 0)] == earlier[int'(~page[25:20])] + 1) begin
            queue_invalidation(1, pasid, page, 0);
            count++;
          end
        end
        wait_invalidations_done(done + count, 4000, what);
      end
      for (int waited = 0; waited < 400 && host_requests < requests_before + ENTRIES / 2; waited++) @(posedge clk_core);
      cycles(20);
      for (int e = first; e < first + ENTRIES / 2; e++) begin
        if (host_requests_by_key[key_of(pasid, pages[e], 0)] - earlier[e] != 2) begin
          bench_fail($sformatf("%s: no fresh translation request for key %0d while its first was held",
                               what, e));
        end
        release_page(pasid, pages[e]);
      end
      wait_drain(6000, what);
    end
  endtask

  // LOOKUP ORDER IN A BANK
  // Bank 0 fills with one request a slot. Every third slot from slot 1 holds
  // a page of its own in one aligned block, and the other slots share one
  // page, so that only the first of them looks up. Banks 1 and 2 then take
  // the rest of the table. An invalidation of the block sends the block's
  // slots back to lookup, where they wait for free entries, and the host
  // then answers the stale translations. The round-robin arbiter must take
  // the waiting slots in ascending order from where it stopped, so their
  // translation requests leave in a rotation of slot order.
  task automatic lookup_order();
    bit [PASID_BITS-1:0] pasid;
    bit [VPAGE_BITS-1:0] block;
    bit [VPAGE_BITS-1:0] shared_page;
    bit [VPAGE_BITS-1:0] fillers[$];
    int order[$];
    int slots;
    int descents;
    int requests_before;
    int done;
    string what;
    what = "lookup order in a bank";
    pasid = queue_pasid(5);
    block = {fresh_page()[VPAGE_BITS-1:6], 6'd0};
    shared_page = fresh_page();
    hold_page(pasid, shared_page);

    // BANK 0
    requests_before = host_requests;
    slots = 0;
    for (int s = 0; s < BANK_SLOTS; s++) begin
      if (s % 3 == 1) begin
        hold_page(pasid, block + VPAGE_BITS'(s));
        void'(request(bank_queue(0, 20 + s % 8), 1, 0, pasid, block + VPAGE_BITS'(s), 0, 0, 0));
        slots++;
      end else begin
        void'(request(bank_queue(0, 20 + s % 8), 1, 0, pasid, shared_page, 0, 0, 0));
      end
    end
    wait_parked(BANK_SLOTS, 3000, what);

    // THE REST OF THE TABLE
    for (int i = 0; i < ENTRIES - slots - 1; i++) begin
      fillers.push_back(fresh_page());
      hold_page(pasid, fillers[i]);
      void'(request(bank_queue(1 + i % 2, 20 + i % 8), 1, 0, pasid, fillers[i], 0, 0, 0));
    end
    wait_host_total(requests_before + ENTRIES, 3000, what);
    cycles(20);

    // BLOCK SENT BACK TO LOOKUP
    done = host_inv_done;
    queue_invalidation(1, pasid, block, 6);
    wait_invalidations_done(done + 1, 3000, what);
    cycles(20);
    requested_pages.delete();
    log_requests = 1;
    for (int s = 1; s < BANK_SLOTS; s += 3) release_page(pasid, block + VPAGE_BITS'(s));
    wait_host_total(requests_before + ENTRIES + slots, 3000, what);
    log_requests = 0;

    foreach (requested_pages[i]) begin
      if ((requested_pages[i] >> 6) == (block >> 6)) order.push_back(int'(requested_pages[i] - block));
    end
    descents = 0;
    for (int i = 0; i + 1 < order.size(); i++) if (order[i + 1] < order[i]) descents++;
    if (order.size() != slots || descents > 1 || (descents == 1 && order[order.size() - 1] > order[0])) begin
      bench_fail($sformatf("%s: translation requests for slots %p, expected a rotation of slot order", what, order));
    end

    release_page(pasid, shared_page);
    foreach (fillers[i]) release_page(pasid, fillers[i]);
    wait_drain(6000, what);
  endtask

  // RUN: CAPACITY
  task automatic run_capacity();
    bit [VPAGE_BITS-1:0] page;
    int arrived;
    sink_pattern.set(READY_ALWAYS);
    host_tx_pattern.set(READY_ALWAYS);
    host_latency_min = 20;
    host_latency_max = 40;
    power_on();

    // ONE BANK FULL OF ONE-BEAT REQUESTS
    page = fresh_page();
    hold_page(queue_pasid(0), page);
    for (int i = 0; i < BANK_SLOTS; i++) void'(request(4 * (i % 8), 1, 0, queue_pasid(0), page));
    wait_parked(BANK_SLOTS, 3000, "full bank");
    arrived = requests_arrived;
    void'(request(0, 1, 0, queue_pasid(0), page));
    for (int i = 0; i < 2 * INGRESS_HELD_BEATS; i++) random_request(1 + i % 3, 1, 100, 0, 0, 0);
    cycles(600);
    $display("full bank: %0d beats taken behind the request for the full bank", requests_arrived - arrived);
    if (requests_arrived - arrived > INGRESS_HELD_BEATS) stop("full bank: ingress went on past a request for a bank with no free slot");
    if (ing_queue.size() == 0 && !source_busy) stop("full bank: the waiting requests vanished");
    release_page(queue_pasid(0), page);
    wait_drain(4000, "full bank");

    // ONE BANK FULL OF FOUR-BEAT REQUESTS
    page = fresh_page();
    hold_page(queue_pasid(1), page);
    for (int i = 0; i < BANK_SLOTS; i++) void'(request(1 + 4 * (i % 8), 4, 0, queue_pasid(1), page));
    wait_parked(BANK_SLOTS, 6000, "full payload");
    arrived = requests_arrived;
    void'(request(5, 2, 0, queue_pasid(1), page));
    for (int i = 0; i < 2 * INGRESS_HELD_BEATS; i++) random_request(2 + i % 3, 1, 100, 0, 0, 0);
    cycles(600);
    if (requests_arrived - arrived > INGRESS_HELD_BEATS) stop("full payload: ingress went on past a request for a full bank");
    release_page(queue_pasid(1), page);
    wait_drain(6000, "full payload");

    // MORE PAGES THAN TRANSLATION ENTRIES
    begin
      bit [VPAGE_BITS-1:0] pages[$];
      int requests_before;
      requests_before = host_requests;
      for (int i = 0; i < ENTRIES + 24; i++) begin
        pages.push_back(fresh_page());
        hold_page(queue_pasid(i % 4), pages[i]);
        void'(request(i % 64, 1, 0, queue_pasid(i % 4), pages[i], 0, 0, 0));
      end
      wait_parked(ENTRIES + 24, 4000, "more pages than entries");
      cycles(800);
      if (host_requests - requests_before != ENTRIES) begin
        stop($sformatf("more pages than entries: %0d translation requests outstanding, expected %0d",
                       host_requests - requests_before, ENTRIES));
      end
      pages.shuffle();
      foreach (pages[i]) begin
        release_page(queue_pasid(0), pages[i]);
        release_page(queue_pasid(1), pages[i]);
        release_page(queue_pasid(2), pages[i]);
        release_page(queue_pasid(3), pages[i]);
        cycles(rng.range(0, 40));
      end
      wait_drain(8000, "more pages than entries");
      if (host_requests - requests_before != ENTRIES + 24) stop("more pages than entries: a page was translated twice or never");
    end

    share_with_full_table();
    lookup_order();
    every_entry_keys();
  endtask

  // Every slot of one bank holds a parked request of queue base. Each queue
  // that differs from base in one bit is moved into that bank and out again,
  // and must leave from its new bank while the parked requests stay, since
  // the bank holds none of its requests. A last request of base then waits
  // for a free slot ahead of base's own steering message.
  task automatic steer_past_parked(bit [QUEUE_BITS-1:0] base);
    bit [VPAGE_BITS-1:0] page;
    bit [PASID_BITS-1:0] pasid;
    int full_bank;
    int new_bank;
    int id;
    int waited;
    string what;
    full_bank = int'(base) % BANKS;
    new_bank = (full_bank + 1) % BANKS;
    pasid = queue_pasid(int'(base));
    page = fresh_page();
    what = $sformatf("steering past bank %0d full of queue %0d", full_bank, base);

    // FILL THE BANK
    hold_page(pasid, page);
    for (int i = 0; i < BANK_SLOTS; i++) void'(request(int'(base), rng.range(1, 4), 0, pasid, page, 0, 0, 0));
    wait_parked(BANK_SLOTS, 6000, what);

    // ONE QUEUE PER BIT
    for (int bit_index = 0; bit_index < QUEUE_BITS; bit_index++) begin
      int queue;
      queue = int'(base ^ (QUEUE_BITS'(1) << bit_index));
      configure(CFG_STEER, queue, full_bank);
      configure(CFG_STEER, queue, new_bank);
      id = request(queue, rng.range(1, 4), 0, queue_pasid(queue), fresh_page(), 0, 0, 0);
      watched[id] = 1;
      waited = 0;
      while (!watch_egr_last.exists(id)) begin
        @(posedge clk_core);
        if (++waited > 3000) stop($sformatf("%s: queue %0d, moved out of the bank, did not leave from bank %0d",
                                            what, queue, new_bank));
      end
      configure(CFG_STEER, queue, queue % BANKS);
    end
    if (requests_parked != BANK_SLOTS) stop($sformatf("%s: %0d requests parked, expected %0d", what, requests_parked, BANK_SLOTS));

    // BASE STEERED BEHIND ITS OWN WAITING REQUEST
    void'(request(int'(base), 1, 0, pasid, page, 0, 0, 0));
    configure(CFG_STEER, int'(base), new_bank);
    for (int i = 0; i < 3; i++) void'(request(int'(base), rng.range(1, 4), 0, pasid, fresh_page(), 0, 0, 0));
    cycles(400);
    release_page(pasid, page);
    wait_drain(6000, what);
    configure(CFG_STEER, int'(base), full_bank);
    wait_source(1000);
  endtask

  // RUN: STEER
  task automatic run_steer();
    bit [VPAGE_BITS-1:0] page;
    int arrived;
    host_latency_min = 20;
    host_latency_max = 40;
    sink_pattern.set(READY_ALWAYS);
    host_tx_pattern.set(READY_ALWAYS);
    power_on();

    // LAST REQUEST OF THE QUEUE IN EACH PLACE
    for (int round = 0; round < 48; round++) begin
      int queue;
      int old_bank;
      int new_bank;
      int wait_cycles;
      int others;
      bit held;
      queue = 64 + round;
      old_bank = queue % BANKS;
      new_bank = (old_bank + 1 + round % 3) % BANKS;
      held = round % 4 == 0;
      wait_cycles = round / 2;
      others = round % 5;
      page = fresh_page();
      if (held) hold_page(queue_pasid(queue), page);
      sink_pattern.set(READY_LOW);
      for (int i = 0; i < others; i++) random_request(old_bank + 4 * (i + 1), rng.range(1, 4), 100, 0, 0, 0);
      void'(request(queue, rng.range(1, 4), 0, queue_pasid(queue), page));
      wait_source(2000);
      wait_host_requests(key_of(queue_pasid(queue), page, 0), 1, 2000, "steer");
      cycles(60 + wait_cycles);
      configure(CFG_STEER, queue, new_bank);
      random_request(queue, rng.range(1, 4), 100, 0, 0, 0);
      random_request(queue, 1, 0, 0, 0, 0);
      cycles(20 + wait_cycles);
      sink_pattern.set(round % 2 ? READY_RANDOM : READY_ALWAYS, 40);
      if (held) begin
        cycles(200);
        release_page(queue_pasid(queue), page);
      end
      wait_drain(6000, "steer");
      configure(CFG_STEER, queue, old_bank);
    end
    sink_pattern.set(READY_ALWAYS);
    wait_drain(4000, "steer back");

    // CONFIGURATION IN BAND: TWO MESSAGES IN A ROW AND NO-EFFECT OPCODES
    configure(CFG_STEER, 40, 1);
    configure(CFG_STEER, 40, 3);
    for (int q = 41; q < 48; q++) begin
      configure(CFG_STEER, q, 3);
      configure(2'd3, q, 0, 9, 9);
    end
    configure(CFG_RETRY, 0, 0, 5);
    page = fresh_page();
    hold_page(queue_pasid(40), page);
    for (int i = 0; i < BANK_SLOTS; i++) void'(request(40 + i % 8, 1, 0, queue_pasid(40), page));
    wait_parked(BANK_SLOTS, 3000, "steered bank");
    arrived = requests_arrived;
    void'(request(44, 1, 0, queue_pasid(40), page));
    for (int i = 0; i < 2 * INGRESS_HELD_BEATS; i++) random_request(48 + i % 3, 1, 100, 0, 0, 0);
    cycles(600);
    if (requests_arrived - arrived > INGRESS_HELD_BEATS) stop("steered bank: queues steered to bank 3 did not fill it");
    release_page(queue_pasid(40), page);
    wait_drain(4000, "steered bank");

    // STEERING AWAY FROM A BANK FULL OF OTHER QUEUES
    steer_past_parked(8'h00);
    steer_past_parked(8'hff);

    // STEERING CHANGES IN RANDOM TRAFFIC
    sink_pattern.set(READY_BURSTS, 0, 2, 30, 1, 20);
    for (int i = 0; i < 800; i++) begin
      random_request(rng.range(0, 7), random_beats(50), 10, 0, rng.range(0, 2), 5);
      if (i % 40 == 39) configure(CFG_STEER, rng.range(0, 7), rng.range(0, 3));
    end
    wait_drain(40000, "random steering");
  endtask

  // RUN: STRESS
  task automatic run_stress();
    int requests;
    host_latency_min = 20;
    host_latency_max = 300;
    host_fault_percent = 6;
    host_drop_percent = 2;
    host_late_percent = 2;
    host_late_cycles = 900;
    if (seed % 2) begin
      sink_pattern.set(READY_BURSTS, 0, 1, 60, 1, 40);
      host_tx_pattern.set(READY_RANDOM, 60);
    end else begin
      sink_pattern.set(READY_RANDOM, 75);
      host_tx_pattern.set(READY_BURSTS, 0, 1, 30, 1, 20);
    end
    power_on();
    configure(CFG_TIMEOUT, 0, 0, 0, 3);
    cycles(100);
    requests = 1000;
    for (int i = 0; i < requests; i++) begin
      random_request(rng.range(0, 23), random_beats(seed % 2 ? 40 : 75), 15, 25, rng.chance(70) ? 0 : rng.range(1, 6), 15);
      if (i % 25 == 0) begin
        int queue;
        queue = rng.range(0, 23);
        queue_invalidation(rng.chance(85), queue_pasid(queue), queue_page[queue] ^ VPAGE_BITS'(rng.range(0, 1)),
                           rng.chance(80) ? 0 : rng.range(1, 8), 1500 + i * 30);
      end
      if (i % 300 == 150) configure(CFG_RETRY, 0, 0, rng.range(0, 4));
      if (i % 200 == 100) configure(2'd3, rng.range(0, 255), rng.range(0, 3), rng.range(0, 15), rng.range(0, 15));
      if (i % 500 == 250) configure(CFG_STEER, rng.range(0, 23), rng.range(0, 3));
    end
    wait_drain(150000, "stress");
  endtask

  // RUN: RESETS
  task automatic reset_traffic(int count);
    for (int i = 0; i < count; i++) begin
      random_request(rng.range(0, 15), random_beats(50), 20, 15, rng.range(0, 3), 10);
    end
  endtask

  task automatic after_core_reset();
    ing_queue.push_front(config_message(CFG_TIMEOUT, 0, 0, 0, 1));
  endtask

  // A completion crosses from clk_pcie to clk_core, and the reset falls
  // at a swept delay after its transfer.
  task automatic crossing_sweep(int which, int steps);
    for (int step = 0; step < steps; step++) begin
      bit [VPAGE_BITS-1:0] page;
      bit [PASID_BITS-1:0] pasid;
      int queue;
      real completion_ns;
      queue = step % 16;
      pasid = queue_pasid(queue);
      page = fresh_page();
      hold_page(pasid, page);
      void'(request(queue, rng.range(1, 4), 0, pasid, page));
      wait_host_requests(key_of(pasid, page, 0), 1, 3000, "reset sweep");
      cycles(20);
      completion_ns = last_completion_ns;
      release_page(pasid, page);
      if (step % 2) queue_invalidation(1, pasid, page, 0);
      while (last_completion_ns == completion_ns) @(posedge clk_pcie);
      #(0.37 * real'(step % 16));
      if (which == 0) begin
        rst_core_n = 1'b0;
        #(core_period_ns * 16.0);
        rst_core_n = 1'b1;
        after_core_reset();
      end else if (which == 1) begin
        rst_pcie_n = 1'b0;
        #16.0;
        rst_pcie_n = 1'b1;
      end else begin
        both_reset(0.0);
        after_core_reset();
      end
      wait_drain(8000, "reset sweep");
    end
  endtask

  task automatic pending_invalidation_reset(int which);
    bit [VPAGE_BITS-1:0] page;
    page = fresh_page();
    sink_pattern.set(READY_LOW);
    void'(request(2, 4, 0, queue_pasid(2), page));
    void'(request(2, 4, 0, queue_pasid(2), page));
    wait_host_requests(key_of(queue_pasid(2), page, 0), 1, 3000, "pending invalidation");
    cycles(100);
    queue_invalidation(1, queue_pasid(2), page, 0);
    cycles(100);
    if (inv_outstanding == 0) stop("pending invalidation: its completion left while a covered beat was held");
    if (which == 0) begin
      core_reset();
      after_core_reset();
    end else if (which == 1) begin
      pcie_reset();
    end else begin
      both_reset(-3.0);
      after_core_reset();
    end
    queue_invalidation(1, queue_pasid(2), page, 0);
    sink_pattern.set(READY_RANDOM, 70);
    wait_drain(8000, "pending invalidation");
  endtask

  // Protocol model counterexample 1: the all-pages invalidation of a
  // clk_pcie reset waits behind an invalidation whose clear is held by
  // egress back-pressure, for longer than a tag lifetime, while a request
  // still waits on a tag that the reset turned late.
  task automatic late_tag_behind_held_clear();
    bit [VPAGE_BITS-1:0] page_a;
    bit [VPAGE_BITS-1:0] page_c;
    int sent;
    configure(CFG_TIMEOUT, 0, 0, 0, 0);
    cycles(100);
    host_keep_after_reset = 0;
    host_latency_min = 10;
    host_latency_max = 25;
    sink_pattern.set(READY_LOW);

    page_c = fresh_page();
    void'(request(1, 2, 0, queue_pasid(1), page_c, 0, 0, 0));
    wait_host_requests(key_of(queue_pasid(1), page_c, 0), 1, 2000, "late tag: request C");
    cycles(80);
    sent = host_inv_sent;
    queue_invalidation(1, queue_pasid(1), page_c, 0);
    while (host_inv_sent == sent) @(posedge clk_core);
    cycles(40);

    page_a = fresh_page();
    hold_page(queue_pasid(0), page_a);
    void'(request(0, 1, 0, queue_pasid(0), page_a, 0, 0, 0));
    wait_host_requests(key_of(queue_pasid(0), page_a, 0), 1, 2000, "late tag: request A");
    if (inv_outstanding == 0) stop("late tag: the invalidation of page C cleared while its beats were held");
    pcie_reset();
    release_page(queue_pasid(0), page_a);
    cycles(int'(10.0 * 16.0 / core_period_ns));
    // Their completions queue behind the held invalidation, so any of them may time out.
    for (int i = 0; i < ENTRIES; i++) void'(request(2 + i % 60, 1, 0, queue_pasid(2 + i % 60), fresh_page()));
    cycles(400);
    sink_pattern.set(READY_RANDOM, 70);
    wait_drain(20000, "late tag behind a held clear");

    configure(CFG_TIMEOUT, 0, 0, 0, 1);
    host_keep_after_reset = 1;
    host_latency_min = 20;
    host_latency_max = 60;
    cycles(100);
  endtask

  // The host loses the completion of one translation, and clk_core is reset
  // before that translation times out. The clk_pcie side must still release
  // the old tag, and translations must start again on the other tags. All
  // of the traffic goes to bank 0, so ingress stops once its slots are full
  // if no translation comes back.
  task automatic lost_completion_reset();
    bit [VPAGE_BITS-1:0] page;
    PagePolicy policy;
    int scale;
    real tick;
    real reset_end_ns;
    real resume_ns;
    real bound_ns;
    int translated;
    int count;
    int beats;

    // LONGER TICK WHILE IDLE
    scale = 3;
    configure(CFG_TIMEOUT, 0, 0, 0, scale);
    wait_drain(4000, "lost completion");
    cycles(400);
    tick = real'(1 << (scale + 4));

    // TRANSLATION WITH NO ANSWER
    page = fresh_page();
    policy = policy_of(page_key_of(queue_pasid(6), page));
    policy.answer = ANSWER_DROP;
    void'(request(6, 2, 0, queue_pasid(6), page));
    wait_host_requests(key_of(queue_pasid(6), page, 0), 1, 3000, "lost completion");
    core_reset();
    reset_end_ns = $realtime;
    after_core_reset();

    // NEW PAGES ON BANK 0
    count = 2 * BANK_SLOTS;
    beats = 0;
    for (int i = 0; i < count; i++) begin
      int size;
      size = rng.range(1, 4);
      beats += size;
      void'(request(4 * (i % 4), size, 0, queue_pasid(4 * (i % 4)), fresh_page(), 0, 0, 0));
    end

    // The old tag is released within four ticks of the reset, after which
    // a fresh translation must return within the settling time.
    bound_ns = 4.0 * tick + SETTLE_NS;
    translated = status_count[0];
    while (status_count[0] == translated) begin
      @(posedge clk_core);
      if ($realtime > reset_end_ns + bound_ns) begin
        stop($sformatf("lost completion: no request left translated within %0.0f ns of the clk_core reset", bound_ns));
      end
    end
    resume_ns = $realtime - reset_end_ns;

    // Ingress may run at the half rate of one bank on top of that bound.
    bound_ns = bound_ns + 2.0 * real'(beats) * core_period_ns;
    while (!source_idle()) begin
      @(posedge clk_core);
      if ($realtime > reset_end_ns + bound_ns) begin
        stop($sformatf("lost completion: ingress still held %0d requests %0.0f ns after the clk_core reset",
                       ing_queue.size() + source_busy, bound_ns));
      end
    end
    $display("lost completion: first translated request %0.0f ns and last ingress beat %0.0f ns after the clk_core reset",
             resume_ns, $realtime - reset_end_ns);
    wait_drain(8000, "lost completion");
  endtask

  // EVERY TAG ACROSS A RESET
  // All 64 tags are outstanding with their completions lost when one domain
  // is reset, and more requests than entries then wait for a tag. No tag may
  // go out again while a completion for it may still arrive, which the
  // model checks. After either reset each tag is held for two phases, so
  // every tag must be free again eight tick lengths after the reset. The
  // scale is raised for the case, to 4 before a clk_pcie reset so that every
  // request leaves within a small part of a tick. That reset comes 2.7 tick
  // lengths after the first request, so every tag has counted at least two
  // ticks when it is reset.
  task automatic every_tag_across_reset(int which);
    bit [PASID_BITS-1:0] pasid;
    PagePolicy policies[$];
    int scale;
    real tick;
    real first_ns;
    real reset_end_ns;
    int requests_before;
    string what;
    what = which == 0 ? "every tag across a clk_core reset" : "every tag across a clk_pcie reset";
    pasid = queue_pasid(14);
    scale = which == 0 ? 3 : 4;
    tick = real'(1 << (scale + 4));
    configure(CFG_TIMEOUT, 0, 0, 0, scale);
    wait_drain(4000, what);
    cycles(100);

    // LOST TRANSLATIONS
    requests_before = host_requests;
    for (int e = 0; e < ENTRIES; e++) begin
      PagePolicy policy;
      bit [VPAGE_BITS-1:0] page;
      page = fresh_page();
      policy = policy_of(page_key_of(pasid, page));
      policy.answer = ANSWER_DROP;
      policies.push_back(policy);
      void'(request(bank_queue(e % BANKS, 46), 1, 0, pasid, page));
    end
    wait_host_total(requests_before + 1, 2000, what);
    first_ns = $realtime;
    wait_host_total(requests_before + ENTRIES, 2000, what);

    // RESET
    if (which == 0) begin
      core_reset();
      reset_end_ns = $realtime;
      ing_queue.push_front(config_message(CFG_TIMEOUT, 0, 0, 0, scale));
    end else begin
      while ($realtime < first_ns + 2.7 * tick) @(posedge clk_core);
      pcie_reset();
      reset_end_ns = $realtime;
      foreach (policies[i]) policies[i].answer = ANSWER_NORMAL;
    end

    // REQUESTS WAITING FOR TAGS
    // The releases and the lookups that take them need about a cycle a tag.
    requests_before = host_requests;
    for (int i = 0; i < ENTRIES + 8; i++) void'(request(bank_queue(i % BANKS, 47), 1, 0, pasid, fresh_page()));
    while (host_requests < requests_before + ENTRIES) begin
      @(posedge clk_core);
      if ($realtime > reset_end_ns + 8.0 * tick + 150.0) begin
        bench_fail($sformatf("%s: %0d of %0d tags free again eight tick lengths after the reset", what,
                             host_requests - requests_before, ENTRIES));
        break;
      end
    end
    wait_drain(8000, what);
    configure(CFG_TIMEOUT, 0, 0, 0, 1);
    wait_source(1000);
    cycles(int'(SETTLE_NS / core_period_ns));
  endtask

  // Once the tags reserved by the resets have been released, every entry
  // must serve a translation again. More pages than entries are parked, and
  // exactly as many translation requests as entries must go out while the
  // host holds its answers. The scale is raised to 3 first, so that no held
  // translation times out (384 ns, 451 cycles) before the count, and set
  // back at the end. A later clk_core reset would rebuild the table, so this
  // follows the reset that reserved the tags.
  task automatic all_entries_back(string name, int scale_after);
    bit [VPAGE_BITS-1:0] pages[$];
    int requests_before;
    string what;
    what = $sformatf("every entry back after the %s", name);
    // twelve ticks of scale 3, the longest that these runs set
    cycles(int'(12.0 * 128.0 / core_period_ns));
    configure(CFG_TIMEOUT, 0, 0, 0, 3);
    wait_source(1000);
    cycles(int'(SETTLE_NS / core_period_ns));

    requests_before = host_requests;
    for (int i = 0; i < ENTRIES + 8; i++) begin
      pages.push_back(fresh_page());
      hold_page(queue_pasid(i % 4), pages[i]);
      void'(request(i % 64, 1, 0, queue_pasid(i % 4), pages[i], 0, 0, 0));
    end
    wait_parked(ENTRIES + 8, 4000, what);
    cycles(250);
    if (host_requests - requests_before != ENTRIES) begin
      bench_fail($sformatf("%s: %0d translation requests outstanding, expected %0d", what,
                           host_requests - requests_before, ENTRIES));
    end
    foreach (pages[i]) release_page(queue_pasid(i % 4), pages[i]);
    wait_drain(8000, what);
    if (host_requests - requests_before != ENTRIES + 8) begin
      bench_fail($sformatf("%s: %0d translation requests for %0d pages", what, host_requests - requests_before,
                           ENTRIES + 8));
    end
    configure(CFG_TIMEOUT, 0, 0, 0, scale_after);
    wait_source(1000);
    cycles(int'(SETTLE_NS / core_period_ns));
  endtask

  // TAG OF A TRANSLATION LOST IN A CLK_PCIE RESET
  // Request A takes tag 0, and the link is reset a few cycles after A's
  // translation request left. Requests of other pages keep arriving, and
  // the host answers each 2.8 tick lengths after it left, but A's only 6.5
  // tick lengths after it left, inside the host's bound of seven. No other
  // page may take tag 0 before that answer has arrived or seven tick
  // lengths have passed since the reset began, or it would be given A's
  // answer.
  task automatic lost_tag_reuse();
    bit [PASID_BITS-1:0] pasid_a;
    bit [VPAGE_BITS-1:0] page_a;
    bit [VPAGE_BITS-1:0] reuse_page;
    PagePolicy policy;
    real tick;
    real reset_ns;
    real answer_ns;
    real reuse_ns;
    string what;
    what = "tag of a translation lost in a clk_pcie reset";
    tick = 64.0;
    configure(CFG_TIMEOUT, 0, 0, 0, 2);
    wait_source(1000);
    cycles(int'(SETTLE_NS / core_period_ns));
    host_latency_min = int'(2.8 * tick);
    host_latency_max = int'(2.8 * tick);

    // REQUEST A ON TAG 0
    // Its retry after the reset is answered like the other pages.
    pasid_a = 20'h0_1234;
    page_a = 52'h10_1111;
    policy = policy_of(page_key_of(pasid_a, page_a));
    policy.answer = ANSWER_LATE;
    policy.late_cycles = int'(6.5 * tick);
    void'(request(5, 1, 0, pasid_a, page_a, 0, 0, 0));
    wait_host_requests(key_of(pasid_a, page_a, 0), 1, 2000, what);
    policy.late_cycles = int'(2.8 * tick);
    if (!page_tag.exists(page_a) || page_tag[page_a] != 0) stop($sformatf("%s: request A did not take tag 0", what));

    // RESET 5 TO 15 CYCLES AFTER A LEFT
    while ($realtime < page_sent_ns[page_a] + real'(rng.range(4, 13))) @(posedge clk_pcie);
    pcie_reset();
    reset_ns = $realtime - 16.0;
    for (int i = 0; i < 28; i++) begin
      void'(request(bank_queue(i % BANKS, 30), 1, 0, queue_pasid(30), fresh_page(), rng.range(30, 45), 0, 0));
    end

    // WATCH TAG 0
    answer_ns = -1.0;
    reuse_ns = -1.0;
    reuse_page = '0;
    while ($realtime < reset_ns + 10.0 * tick) begin
      @(posedge clk_pcie);
      if (answer_ns < 0.0 && tag_sent_ns[0] < reset_ns && tag_taken_ns[0] >= 0.0) answer_ns = tag_taken_ns[0];
      if (reuse_ns < 0.0 && tag_sent_ns[0] > reset_ns) begin
        reuse_ns = tag_sent_ns[0];
        reuse_page = tag_page[0];
      end
    end
    if (reuse_ns < 0.0) begin
      bench_fail($sformatf("%s: tag 0 not used again within ten tick lengths of the reset", what));
    end else begin
      $display("%s: tag 0 sent again for page %h %0.2f tick lengths after the reset began, A's answer taken at %0.2f",
               what, reuse_page, (reuse_ns - reset_ns) / tick, answer_ns < 0.0 ? -1.0 : (answer_ns - reset_ns) / tick);
      if (reuse_page != page_a && reuse_ns < reset_ns + 7.0 * tick && (answer_ns < 0.0 || reuse_ns < answer_ns)) begin
        bench_fail($sformatf("%s: tag 0 sent for page %h %0.2f tick lengths after the reset began, while A's answer may still arrive",
                             what, reuse_page, (reuse_ns - reset_ns) / tick));
      end
    end
    wait_drain(8000, what);

    cycles(int'(9.0 * tick / core_period_ns));
    host_latency_min = 20;
    host_latency_max = 60;
    configure(CFG_TIMEOUT, 0, 0, 0, 1);
    wait_source(1000);
    cycles(int'(SETTLE_NS / core_period_ns));
  endtask

  // TAG OF A TRANSLATION LATE IN ITS LIFETIME AT A CLK_PCIE RESET
  // Request A takes tag 0 and is never answered, and the link is reset two
  // to three tick lengths after A's translation request left. Tag 0 must
  // then be held for two phases from the reset, not for the rest of A's own
  // lifetime, which would free it about five ticks after the reset. Requests
  // of other pages keep arriving and are answered 2.8 tick lengths after
  // they leave, so the lowest free entry is taken at the first lookup after
  // tag 0 is released. Tag 0 must go out again between seven tick lengths
  // after the reset began and eight after it ended.
  task automatic late_lost_tag_release();
    bit [PASID_BITS-1:0] pasid_a;
    bit [VPAGE_BITS-1:0] page_a;
    PagePolicy policy;
    real tick;
    real delay_ticks;
    real reset_ns;
    real reset_end_ns;
    real reuse_ns;
    real bound_ns;
    string what;
    what = "tag lost late in its lifetime in a clk_pcie reset";
    tick = 64.0;
    configure(CFG_TIMEOUT, 0, 0, 0, 2);
    wait_source(1000);
    cycles(int'(SETTLE_NS / core_period_ns));
    host_latency_min = int'(2.8 * tick);
    host_latency_max = int'(2.8 * tick);

    // REQUEST A ON TAG 0, NEVER ANSWERED
    // Its retry after the reset is answered like the other pages.
    pasid_a = 20'h0_2345;
    page_a = 52'h10_2222;
    policy = policy_of(page_key_of(pasid_a, page_a));
    policy.answer = ANSWER_DROP;
    void'(request(5, 1, 0, pasid_a, page_a, 0, 0, 0));
    wait_host_requests(key_of(pasid_a, page_a, 0), 1, 2000, what);
    policy.answer = ANSWER_NORMAL;
    if (!page_tag.exists(page_a) || page_tag[page_a] != 0) stop($sformatf("%s: request A did not take tag 0", what));

    // RESET TWO TO THREE TICK LENGTHS AFTER A LEFT
    delay_ticks = 2.0 + real'(rng.range(0, 99)) / 100.0;
    while ($realtime < page_sent_ns[page_a] + delay_ticks * tick) @(posedge clk_pcie);
    pcie_reset();
    reset_end_ns = $realtime;
    reset_ns = reset_end_ns - 16.0;
    for (int i = 0; i < 30; i++) begin
      void'(request(bank_queue(i % BANKS, 31), 1, 0, queue_pasid(31), fresh_page(), rng.range(30, 45), 0, 0));
    end

    // WATCH TAG 0
    bound_ns = reset_end_ns + 8.0 * tick + 150.0;
    reuse_ns = -1.0;
    while (reuse_ns < 0.0 && $realtime < bound_ns) begin
      @(posedge clk_pcie);
      if (tag_sent_ns[0] > reset_ns) reuse_ns = tag_sent_ns[0];
    end
    if (reuse_ns < 0.0) begin
      bench_fail($sformatf("%s: reset %0.2f tick lengths after A left, tag 0 still held %0.0f ns after the reset ended",
                           what, delay_ticks, bound_ns - reset_end_ns));
    end else if (reuse_ns < reset_ns + 7.0 * tick) begin
      bench_fail($sformatf("%s: reset %0.2f tick lengths after A left, tag 0 sent again %0.2f tick lengths after the reset began",
                           what, delay_ticks, (reuse_ns - reset_ns) / tick));
    end else begin
      $display("%s: reset %0.2f tick lengths after A left, tag 0 sent again %0.2f tick lengths after the reset ended",
               what, delay_ticks, (reuse_ns - reset_end_ns) / tick);
    end
    wait_drain(8000, what);

    cycles(int'(9.0 * tick / core_period_ns));
    host_latency_min = 20;
    host_latency_max = 60;
    configure(CFG_TIMEOUT, 0, 0, 0, 1);
    wait_source(1000);
    cycles(int'(SETTLE_NS / core_period_ns));
  endtask

  // ANSWERS HELD IN THE INPUT STAGE BEFORE A CLK_CORE RESET
  // Sixty-four held translations, one on every tag, are answered while
  // invalidations wait for a clear behind stopped egress, so the answers
  // back up into the clk_pcie side's input stage and wait there. Each tag
  // must be idle once its completion has left that stage, so a clk_core
  // reset that follows must give back every entry. The scale is 4 so that
  // no held translation times out.
  task automatic answers_held_before_reset();
    bit [VPAGE_BITS-1:0] page_s;
    bit [VPAGE_BITS-1:0] pages[ENTRIES];
    real completion_ns;
    real stall_end_ns;
    int requests_before;
    int sent;
    string what;
    what = "answers held in the input stage before a clk_core reset";
    wait_drain(8000, what);
    configure(CFG_TIMEOUT, 0, 0, 0, 4);
    wait_source(1000);
    cycles(int'(SETTLE_NS / core_period_ns));

    // REQUEST S WAITS ON EGRESS
    sink_pattern.set(READY_LOW);
    page_s = fresh_page();
    completion_ns = last_completion_ns;
    void'(request(60, 1, 0, queue_pasid(60), page_s, 0, 0, 0));
    wait_host_requests(key_of(queue_pasid(60), page_s, 0), 1, 2000, what);
    while (last_completion_ns == completion_ns) @(posedge clk_core);
    cycles(40);

    // EVERY TAG HELD BY THE HOST
    requests_before = host_requests;
    for (int e = 0; e < ENTRIES; e++) begin
      pages[e] = fresh_page();
      hold_page(queue_pasid(64 + e), pages[e]);
      void'(request(64 + e, 1, 0, queue_pasid(64 + e), pages[e], 0, 0, 0));
    end
    wait_host_total(requests_before + ENTRIES, 3000, what);

    // TWO INVALIDATIONS, THEN THE ANSWERS
    // The first waits for S to leave and the second waits behind it in the
    // core, so the answers back up.
    sent = host_inv_sent;
    queue_invalidation(1, queue_pasid(60), page_s, 0);
    queue_invalidation(1, queue_pasid(61), fresh_page(), 0);
    while (host_inv_sent < sent + 2) @(posedge clk_pcie);
    pcie_cycles(4);
    rx_low_longest = 0;
    foreach (pages[e]) release_page(queue_pasid(64 + e), pages[e]);
    stall_end_ns = $realtime + 600.0;
    while ($realtime < stall_end_ns) @(posedge clk_core);
    if (rx_low_longest < 100) begin
      bench_fail($sformatf("%s: ats_rx_ready low for only %0d cycles at a time while egress stopped", what,
                           rx_low_longest));
    end
    sink_pattern.set(READY_RANDOM, 70);
    wait_drain(8000, what);
    $display("%s: ats_rx_ready low for up to %0d cycles", what, rx_low_longest);

    // RESET, THEN EVERY ENTRY
    cycles(100);
    core_reset();
    after_core_reset();
    all_entries_back("clk_core reset that followed answers held in the input stage", 1);
  endtask

  task automatic run_reset(int which);
    string name;
    name = which == 0 ? "clk_core reset" : (which == 1 ? "clk_pcie reset" : "both resets");
    host_latency_min = 20;
    host_latency_max = 60;
    sink_pattern.set(READY_RANDOM, 70);
    host_tx_pattern.set(READY_RANDOM, 80);
    host_keep_after_reset = which == 1;
    power_on();
    configure(CFG_TIMEOUT, 0, 0, 0, 1);
    cycles(100);
    if (which == 1) begin
      lost_tag_reuse();
      late_lost_tag_release();
    end

    // MID-TRAFFIC AT THE MINIMUM LENGTH
    for (int round = 0; round < 10; round++) begin
      reset_traffic(60);
      if (round % 3 == 1) begin
        int queue;
        queue = rng.range(0, 15);
        queue_invalidation(1, queue_pasid(queue), queue_page[queue], 0, pcie_cycle + rng.range(0, 200));
      end
      if (which == 1 && round % 2 == 0) begin
        configure(CFG_RETRY, 0, 0, round % 4 == 0 ? 0 : 3);
      end
      cycles(rng.range(50, 300));
      case (which)
        0: begin
          core_reset();
          after_core_reset();
        end
        1: pcie_reset();
        default: begin
          both_reset(real'(rng.range(-8, 8)));
          after_core_reset();
        end
      endcase
      if (rng.chance(50)) cycles(rng.range(0, 200));
    end
    wait_drain(60000, $sformatf("%s in traffic", name));
    configure(CFG_RETRY, 0, 0, 3);

    // A PARKED REQUEST ACROSS THE RESET
    // The scale is raised once the block is idle and the tags that the last
    // reset reserved (eight ticks of scale 1) are free, so that the held
    // request outlives the settling time without timing out.
    if (which == 1) begin
      bit [VPAGE_BITS-1:0] page;
      cycles(int'(8.0 * 32.0 / core_period_ns) + 100);
      configure(CFG_TIMEOUT, 0, 0, 0, 6);
      wait_source(1000);
      cycles(100);
      for (int budget = 0; budget < 2; budget++) begin
        configure(CFG_RETRY, 0, 0, budget);
        page = fresh_page();
        hold_page(queue_pasid(5), page);
        void'(request(5, 2, 0, queue_pasid(5), page, 0, 0, budget == 0 ? 2 : 0));
        wait_host_requests(key_of(queue_pasid(5), page, 0), 1, 3000, "parked across reset");
        cycles(int'(SETTLE_NS / core_period_ns) + 100);
        pcie_reset();
        release_page(queue_pasid(5), page);
        wait_drain(12000, "parked across reset");
      end
      configure(CFG_RETRY, 0, 0, 3);
      cycles(int'(8.0 * 1024.0 / core_period_ns) + 100);
      configure(CFG_TIMEOUT, 0, 0, 0, 1);
      cycles(100);
    end

    if (which != 2) every_tag_across_reset(which);
    if (which == 1) late_tag_behind_held_clear();
    if (which == 0) lost_completion_reset();
    if (which != 2) all_entries_back($sformatf("%s with a tag reserved", name), 1);
    if (which == 0) answers_held_before_reset();

    // IN EACH CYCLE OF A TRANSFER BETWEEN THE CLOCKS
    crossing_sweep(which, 16);

    // WITH AN INVALIDATION PENDING
    pending_invalidation_reset(which);
    wait_drain(8000, "after resets");

    all_entries_back(name, 1);
  endtask

  // DISPATCH
  initial begin
    wait (clocks_on);
    for (int q = 0; q < QUEUES; q++) queue_page[q] = '0;
    fresh_page_counter = '0;
    case (test)
      "workload": run_workload();
      "latency": run_latency();
      "drain": run_drain();
      "invalidate": run_invalidate();
      "faults": run_faults();
      "timeout_held": run_timeout_held();
      "held_answers": run_held_answers();
      "capacity": run_capacity();
      "steer": run_steer();
      "stress": run_stress();
      "reset_core": run_reset(0);
      "reset_pcie": run_reset(1);
      "reset_both": run_reset(2);
      default: stop($sformatf("unknown test %s", test));
    endcase
    cycles(50);
    if (requests_parked != 0 || inv_outstanding != 0) begin
      bench_fail($sformatf("%0d requests and %0d invalidations left at the end", requests_parked, inv_outstanding));
      model.report_leftovers();
    end
    $display("%s: %0d requests, status counts %0d %0d %0d %0d, %0d translation requests, %0d invalidations",
             test, requests_arrived, status_count[0], status_count[1], status_count[2], status_count[3],
             host_requests, host_inv_sent);
    cycle_model.report();
    if (fail_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d checks failed", fail_count);
    $finish;
  end

endmodule
