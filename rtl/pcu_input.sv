// Input ports, queues and issue stage

module pcu_input #(
  // The slot count is decoded in the point buffer, so it is unused here
  // verilator lint_off UNUSEDPARAM
  parameter SLOTS = 4
  // verilator lint_on UNUSEDPARAM
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         pt_valid,
  output logic         pt_ready,
  input  logic [31:0]  pt_x,
  input  logic [31:0]  pt_y,
  input  logic [31:0]  pt_z,
  input  logic [31:0]  pt_w,

  input  logic         hdr_valid,
  output logic         hdr_ready,
  input  logic [9:0]   hdr_id,
  input  logic [127:0] hdr_edge,
  input  logic [63:0]  hdr_inside,
  input  logic [31:0]  hdr_bound,

  output logic         iss_valid,
  output logic [31:0]  iss_x,
  output logic [31:0]  iss_y,
  output logic [31:0]  iss_z,
  output logic [31:0]  iss_w,
  output logic [3:0]   iss_index,
  output logic [2:0]   iss_slot,
  output logic         iss_bank,

  output logic         coef_we,
  output logic [7:0]   coef_index,
  output logic [67:0]  coef_data,

  input  logic         slot_available,
  input  logic [2:0]   slot_next,
  output logic         slot_claim,

  output logic         head_hdr_valid,
  output logic [233:0] head_hdr,
  input  logic         head_hdr_take,

  input  logic [7:0]   backlog_limit,
  input  logic         cfg_bank,
  input  logic         coef_req,
  input  logic [7:0]   coef_req_index,
  input  logic [67:0]  coef_req_data,
  output logic         coef_ack
);

  // Four ring words cover the SRAM read latency at one point a cycle
  localparam int WORDS = 4;

  function automatic logic [1:0] next_word(input logic [1:0] word);
    next_word = (word == 2'(WORDS - 1)) ? 2'd0 : word + 2'd1;
  endfunction

  // Point port register (A1)
  logic         pt_ready_reg;
  logic         pt_fire;
  logic         port_valid;
  logic [127:0] port_point;
  logic         gclk_port;

  assign pt_ready = pt_ready_reg && rst_n;
  assign pt_fire  = pt_valid && pt_ready;

  pcu_clock_gate u_cg_port (.clk(clk), .enable(pt_fire), .scan_en(scan_en), .gclk(gclk_port));

  always_ff @(posedge gclk_port) begin
    port_point <= {pt_w, pt_z, pt_y, pt_x};
  end

  // Pairing register, which is also the low half of the next SRAM write
  logic         pair_valid;
  logic [127:0] pair_point;

  // SRAM words written and not yet read
  logic [5:0]   write_address;
  logic [5:0]   read_address;
  logic [6:0]   stored_words;

  // SRAM port registers
  logic         point_ram_ce;
  logic         point_ram_we;
  logic [5:0]   point_ram_address;
  logic [255:0] point_ram_rdata;

  // Read pipeline: reserved word, then capture
  logic         read_pending;
  logic [1:0]   read_word;
  logic         capture_valid;
  logic [1:0]   capture_word;

  // Word ring
  logic [1:0]   head_word;
  logic [1:0]   tail_word;
  logic [2:0]   word_count;
  logic [WORDS-1:0] word_filled;
  logic [WORDS-1:0] lo_valid;
  logic [WORDS-1:0] hi_valid;
  logic [WORDS-1:0] word_open;
  logic [127:0] word_lo [WORDS];
  logic [127:0] word_hi [WORDS];

  // Issue stage state
  logic [3:0]   issue_index;
  logic [7:0]   backlog;
  logic [3:0]   accept_index;
  logic [6:0]   header_lead;

  // Issue decision
  logic       head_ready;
  logic       head_from_lo;
  logic       bypass_ready;
  logic       take_bubble;
  logic       slot_hold;
  logic       issue_go;
  logic       issue_from_buffer;
  logic       issue_from_port;
  logic       free_word;
  logic [2:0] count_after_pop;
  logic       buffer_room;

  assign head_ready   = (word_count != 3'd0) && word_filled[head_word];
  assign head_from_lo = lo_valid[head_word];
  assign bypass_ready = (word_count == 3'd0) && (stored_words == 7'd0) && !pair_valid && port_valid;

  // Hold the issue slot for a coefficient write, once per request
  assign take_bubble = coef_req && !coef_we;
  assign slot_hold   = (issue_index == 4'd0) && !slot_available;
  assign issue_go    = (head_ready || bypass_ready) && !take_bubble && !slot_hold;

  assign issue_from_buffer = issue_go && head_ready;
  assign issue_from_port   = issue_go && !head_ready;

  // Free the head word with its last point
  assign free_word       = issue_from_buffer && (!head_from_lo || !hi_valid[head_word]);
  assign count_after_pop = word_count - {2'd0, free_word};
  assign buffer_room     = count_after_pop != 3'(WORDS);

  // Point routing
  logic [1:0] last_word;
  logic       append_ok;
  logic       port_to_buffer;
  logic       port_append;
  logic       port_new_word;
  logic       port_to_pair;
  logic       pair_to_buffer;
  logic       pair_to_ram;
  logic       pair_wait;
  logic       write_start;
  logic       read_start;
  logic       allocate;

  assign last_word = (tail_word == 2'd0) ? 2'(WORDS - 1) : tail_word - 2'd1;

  // Append to the open tail word unless that word leaves this cycle
  assign append_ok = (word_count != 3'd0) && word_open[last_word] && !(free_word && (last_word == head_word));

  // Take the buffer only while nothing older waits in the SRAM or the pairing register
  assign port_to_buffer = port_valid && !pair_valid && !issue_from_port && (stored_words == 7'd0) &&
                          (append_ok || buffer_room);
  assign port_append    = port_to_buffer && append_ok;
  assign port_new_word  = port_to_buffer && !append_ok;
  assign port_to_pair   = port_valid && !pair_valid && !issue_from_port && !port_to_buffer;

  // Send the pairing word to the buffer when the SRAM is empty, else write it
  // with its partner. A point whose partner is not taken at the pins waits in
  // the pairing register, because a half word would cost a whole SRAM read.
  assign pair_to_buffer = pair_valid && (stored_words == 7'd0) && buffer_room;
  assign pair_to_ram    = pair_valid && !pair_to_buffer && point_ram_we;
  assign pair_wait      = pair_valid && !pair_to_buffer && !point_ram_we;

  // Start a write once the partner is taken at the pins
  assign write_start = pt_fire && (port_to_pair || pair_wait);

  // Read one word ahead when a buffer word is free and the port is not writing
  assign read_start = ((stored_words != 7'd0) || pair_to_ram) && buffer_room && !write_start;

  assign allocate = read_start || pair_to_buffer || port_new_word;

  // Pairing register and SRAM port
  logic gclk_pair;

  pcu_clock_gate u_cg_pair (.clk(clk), .enable(port_to_pair), .scan_en(scan_en), .gclk(gclk_pair));

  always_ff @(posedge gclk_pair) begin
    pair_point <= port_point;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid        <= 1'b0;
      pair_valid        <= 1'b0;
      write_address     <= 6'd0;
      read_address      <= 6'd0;
      stored_words      <= 7'd0;
      point_ram_ce      <= 1'b0;
      point_ram_we      <= 1'b0;
      point_ram_address <= 6'd0;
      read_pending      <= 1'b0;
      read_word         <= 2'd0;
      capture_valid     <= 1'b0;
      capture_word      <= 2'd0;
    end else begin
      port_valid <= pt_fire;
      pair_valid <= port_to_pair || pair_wait;

      // Advance the pointers
      if (pair_to_ram) begin
        write_address <= write_address + 6'd1;
      end
      if (read_start) begin
        read_address <= read_address + 6'd1;
      end
      stored_words <= stored_words + {6'd0, pair_to_ram} - {6'd0, read_start};

      // Register the SRAM controls one cycle ahead of the access
      point_ram_ce <= write_start || read_start;
      point_ram_we <= write_start;
      if (write_start) begin
        point_ram_address <= write_address;
      end else if (read_start) begin
        point_ram_address <= read_address;
      end

      // Track the read through the SRAM to its buffer word
      read_pending <= read_start;
      if (read_start) begin
        read_word <= tail_word;
      end
      capture_valid <= read_pending;
      if (read_pending) begin
        capture_word <= read_word;
      end
    end
  end

  pcu_queue_ram u_queue_point (
    .clk   (clk),
    .ce    (point_ram_ce),
    .we    (point_ram_we),
    .addr  (point_ram_address),
    .wdata ({port_point, pair_point}),
    .rdata (point_ram_rdata)
  );

  // Word ring entries
  for (genvar word = 0; word < WORDS; word++) begin : g_word
    logic         is_head;
    logic         is_tail;
    logic         is_last;
    logic         is_capture;
    logic         load_lo;
    logic         load_hi;
    logic [127:0] local_lo;
    logic [127:0] point_lo;
    logic [127:0] point_hi;
    logic         gclk_buffer_lo;
    logic         gclk_buffer_hi;

    assign is_head    = head_word == 2'(word);
    assign is_tail    = tail_word == 2'(word);
    assign is_last    = last_word == 2'(word);
    assign is_capture = capture_valid && (capture_word == 2'(word));

    assign load_lo  = is_capture || (is_tail && (pair_to_buffer || port_new_word));
    assign load_hi  = is_capture || (is_tail && pair_to_buffer && port_valid) || (is_last && port_append);
    assign local_lo = pair_to_buffer ? pair_point : port_point;

    pcu_clock_gate u_cg_buffer_lo (.clk(clk), .enable(load_lo), .scan_en(scan_en), .gclk(gclk_buffer_lo));
    pcu_clock_gate u_cg_buffer_hi (.clk(clk), .enable(load_hi), .scan_en(scan_en), .gclk(gclk_buffer_hi));

    // Pass the SRAM data through one 2:1 multiplexer only
    always_ff @(posedge gclk_buffer_lo) begin
      point_lo <= is_capture ? point_ram_rdata[127:0] : local_lo;
    end

    always_ff @(posedge gclk_buffer_hi) begin
      point_hi <= is_capture ? point_ram_rdata[255:128] : port_point;
    end

    assign word_lo[word] = point_lo;
    assign word_hi[word] = point_hi;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        word_filled[word] <= 1'b0;
        lo_valid[word]    <= 1'b0;
        hi_valid[word]    <= 1'b0;
        word_open[word]   <= 1'b0;
      end else if (is_capture) begin
        word_filled[word] <= 1'b1;
        lo_valid[word]    <= 1'b1;
        hi_valid[word]    <= 1'b1;
        word_open[word]   <= 1'b0;
      end else if (is_tail && read_start) begin
        word_filled[word] <= 1'b0;
        lo_valid[word]    <= 1'b0;
        hi_valid[word]    <= 1'b0;
        word_open[word]   <= 1'b0;
      end else if (is_tail && pair_to_buffer) begin
        word_filled[word] <= 1'b1;
        lo_valid[word]    <= 1'b1;
        hi_valid[word]    <= port_valid;
        word_open[word]   <= !port_valid;
      end else if (is_tail && port_new_word) begin
        word_filled[word] <= 1'b1;
        lo_valid[word]    <= 1'b1;
        hi_valid[word]    <= 1'b0;
        word_open[word]   <= 1'b1;
      end else begin
        if (is_head && issue_from_buffer) begin
          if (head_from_lo) begin
            lo_valid[word] <= 1'b0;
          end else begin
            hi_valid[word] <= 1'b0;
          end
        end
        if (is_last && port_append) begin
          hi_valid[word]  <= 1'b1;
          word_open[word] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_word  <= 2'd0;
      tail_word  <= 2'd0;
      word_count <= 3'd0;
    end else begin
      if (free_word) begin
        head_word <= next_word(head_word);
      end
      if (allocate) begin
        tail_word <= next_word(tail_word);
      end
      word_count <= count_after_pop + {2'd0, allocate};
    end
  end

  // Issue register (A2)
  logic [127:0] issue_point;
  logic         gclk_issue;

  assign issue_point = issue_from_port ? port_point :
                       head_from_lo    ? word_lo[head_word] : word_hi[head_word];

  pcu_clock_gate u_cg_issue (.clk(clk), .enable(issue_go || !rst_n), .scan_en(scan_en), .gclk(gclk_issue));

  // Claim a slot and latch the bank with point 0
  always_ff @(posedge gclk_issue) begin
    {iss_w, iss_z, iss_y, iss_x} <= issue_point;
    if (!rst_n) begin
      iss_index <= 4'd0;
      iss_slot  <= 3'd0;
      iss_bank  <= 1'b0;
    end else begin
      iss_index <= issue_index;
      if (issue_index == 4'd0) begin
        iss_slot <= slot_next;
        iss_bank <= cfg_bank;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      iss_valid   <= 1'b0;
      slot_claim  <= 1'b0;
      issue_index <= 4'd0;
      coef_we     <= 1'b0;
    end else begin
      iss_valid  <= issue_go;
      slot_claim <= issue_go && (issue_index == 4'd0);
      if (issue_go) begin
        issue_index <= (issue_index == 4'd8) ? 4'd0 : issue_index + 4'd1;
      end
      coef_we <= take_bubble;
    end
  end

  assign coef_ack = coef_we;

  // Coefficient write in the empty issue slot
  logic gclk_coef;

  pcu_clock_gate u_cg_coef (.clk(clk), .enable(take_bubble), .scan_en(scan_en), .gclk(gclk_coef));

  always_ff @(posedge gclk_coef) begin
    coef_index <= coef_req_index;
    coef_data  <= coef_req_data;
  end

  // Header port, skid entry and write register
  logic         hdr_ready_reg;
  logic         hdr_fire;
  logic [233:0] header_in;

  assign hdr_ready = hdr_ready_reg && rst_n;
  assign hdr_fire  = hdr_valid && hdr_ready;
  assign header_in = {hdr_id, hdr_bound, hdr_inside, hdr_edge};

  logic         header_port_valid;
  logic [233:0] header_port;
  logic         header_skid_valid;
  logic [233:0] header_skid;
  logic         header_write_valid;
  logic [233:0] header_write;
  logic         head_valid;
  logic [233:0] head_header;

  logic [5:0]   header_write_address;
  logic [5:0]   header_read_address;
  logic [6:0]   header_stored;
  logic         header_ram_ce;
  logic         header_ram_we;
  logic [5:0]   header_ram_address;
  logic [255:0] header_ram_rdata;
  logic         header_read_pending;
  logic         header_capture;
  logic [6:0]   header_count;

  logic header_take;
  logic head_free;
  logic header_read_busy;
  logic header_read_start;
  logic header_bypass;
  logic header_to_write;
  logic header_port_moves;
  logic header_port_load;
  logic header_skid_load;
  logic header_skid_next;

  assign header_take      = head_hdr_take && head_valid;
  assign head_free        = !head_valid || header_take;
  assign header_read_busy = header_read_pending || header_capture;

  // Refill the head register as soon as the engine takes it
  assign header_read_start = ((header_stored != 7'd0) || header_write_valid) && head_free && !header_read_busy;

  // Skip the SRAM when nothing older is queued
  assign header_bypass = header_port_valid && (header_stored == 7'd0) && !header_write_valid &&
                         !header_read_busy && head_free;

  // A read owns the SRAM port, so the waiting header stays one cycle longer
  assign header_to_write   = header_port_valid && !header_bypass && !header_read_start;
  assign header_port_moves = header_bypass || header_to_write;

  assign header_port_load = (header_port_moves || !header_port_valid) && (header_skid_valid || hdr_fire);
  assign header_skid_load = header_port_valid && !header_port_moves && hdr_fire;
  assign header_skid_next = header_port_valid && !header_port_moves && (header_skid_valid || hdr_fire);

  logic gclk_header_port;
  logic gclk_header_skid;
  logic gclk_header_write;
  logic gclk_head;

  pcu_clock_gate u_cg_header_port (.clk(clk), .enable(header_port_load), .scan_en(scan_en), .gclk(gclk_header_port));
  pcu_clock_gate u_cg_header_skid (.clk(clk), .enable(header_skid_load), .scan_en(scan_en), .gclk(gclk_header_skid));
  pcu_clock_gate u_cg_header_write (.clk(clk), .enable(header_to_write), .scan_en(scan_en), .gclk(gclk_header_write));
  pcu_clock_gate u_cg_head (.clk(clk), .enable(header_capture || header_bypass), .scan_en(scan_en), .gclk(gclk_head));

  always_ff @(posedge gclk_header_port) begin
    header_port <= header_skid_valid ? header_skid : header_in;
  end

  always_ff @(posedge gclk_header_skid) begin
    header_skid <= header_in;
  end

  always_ff @(posedge gclk_header_write) begin
    header_write <= header_port;
  end

  always_ff @(posedge gclk_head) begin
    head_header <= header_capture ? header_ram_rdata[233:0] : header_port;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_port_valid    <= 1'b0;
      header_skid_valid    <= 1'b0;
      header_write_valid   <= 1'b0;
      head_valid           <= 1'b0;
      header_write_address <= 6'd0;
      header_read_address  <= 6'd0;
      header_stored        <= 7'd0;
      header_ram_ce        <= 1'b0;
      header_ram_we        <= 1'b0;
      header_ram_address   <= 6'd0;
      header_read_pending  <= 1'b0;
      header_capture       <= 1'b0;
    end else begin
      // Keep the port and skid entry in arrival order
      if (header_port_moves || !header_port_valid) begin
        header_port_valid <= header_skid_valid || hdr_fire;
      end
      header_skid_valid <= header_skid_next;

      header_write_valid <= header_to_write;
      head_valid         <= (head_valid && !header_take) || header_capture || header_bypass;

      // Register the SRAM controls one cycle ahead of the access
      header_ram_ce <= header_to_write || header_read_start;
      header_ram_we <= header_to_write;
      if (header_to_write) begin
        header_ram_address   <= header_write_address;
        header_write_address <= header_write_address + 6'd1;
      end else if (header_read_start) begin
        header_ram_address <= header_read_address;
      end
      if (header_read_start) begin
        header_read_address <= header_read_address + 6'd1;
      end
      header_stored <= header_stored + {6'd0, header_write_valid} - {6'd0, header_read_start};

      header_read_pending <= header_read_start;
      header_capture      <= header_read_pending;
    end
  end

  pcu_queue_ram u_queue_header (
    .clk   (clk),
    .ce    (header_ram_ce),
    .we    (header_ram_we),
    .addr  (header_ram_address),
    .wdata ({22'd0, header_write}),
    .rdata (header_ram_rdata)
  );

  logic [21:0] unused_header_pad;

  assign unused_header_pad = header_ram_rdata[255:234];

  assign head_hdr_valid = head_valid;
  assign head_hdr       = head_header;

  // Ready registers
  logic [8:0] backlog_base;
  logic       backlog_full_idle;
  logic       backlog_full_fire;
  logic       ninth_block;
  logic       queue_full;
  logic [6:0] stored_next;
  logic [6:0] header_count_base;
  logic       header_full_idle;
  logic       header_full_fire;

  assign backlog_base      = {1'b0, backlog} - {8'd0, issue_go};
  assign backlog_full_idle = backlog_base >= {1'b0, backlog_limit};
  assign backlog_full_fire = backlog_base + 9'd1 >= {1'b0, backlog_limit};

  // Hold the ninth point of a patch until its header was accepted in an earlier cycle
  assign ninth_block = !hdr_fire && (header_lead == 7'd0) &&
                       (pt_fire ? (accept_index == 4'd7) : (accept_index == 4'd8));

  // Keep two words of room for the points already past the pins
  assign stored_next = stored_words + {6'd0, pair_to_ram} - {6'd0, read_start};
  assign queue_full  = stored_next >= 7'd63;

  assign header_count_base = header_count - {6'd0, header_take};
  assign header_full_idle  = header_count_base >= 7'd64;
  assign header_full_fire  = header_count_base >= 7'd63;

  // Both ready registers see this cycle's transfers through one multiplexer, so the rules
  // hold exactly. They reset high, so the ports open on the edge that releases the reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pt_ready_reg  <= 1'b1;
      hdr_ready_reg <= 1'b1;
      backlog       <= 8'd0;
      accept_index  <= 4'd0;
      header_lead   <= 7'd0;
      header_count  <= 7'd0;
    end else begin
      pt_ready_reg <= !(pt_fire ? backlog_full_fire : backlog_full_idle) && !ninth_block && !queue_full;

      hdr_ready_reg <= !(hdr_fire ? header_full_fire : header_full_idle) && !header_skid_next;

      backlog <= backlog_base[7:0] + {7'd0, pt_fire};
      if (pt_fire) begin
        accept_index <= (accept_index == 4'd8) ? 4'd0 : accept_index + 4'd1;
      end
      header_lead  <= header_lead + {6'd0, hdr_fire} - {6'd0, pt_fire && (accept_index == 4'd8)};
      header_count <= header_count_base + {6'd0, hdr_fire};
    end
  end

endmodule
