// Result collector

module spf_collector
  import spf_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         tuple_beat,
  input  logic                         tuple_last,
  input  logic [SLOTS-1:0]             match_valid,
  input  logic [SLOTS*QUERIES-1:0]     match_vector,
  output logic [OUT_DATA_BITS-1:0]     m_axis_tdata,
  output logic [OUT_DATA_BITS/8-1:0]   m_axis_tkeep,
  output logic                         m_axis_tuser,
  output logic                         m_axis_tlast,
  output logic                         m_axis_tvalid,
  input  logic                         m_axis_tready,
  input  logic [QUERIES-1:0]           staging_mask,
  input  logic                         mask_load,
  input  logic                         mask_clear,
  input  logic                         read_counters,
  input  logic                         read_clear,
  input  logic                         read_status,
  input  logic                         status_request,
  output logic                         status_queued,
  output logic                         readback_done,
  input  logic                         credit_free,
  output logic                         credit_take,
  output logic                         credit_return,
  input  logic [MACROS-1:0]            bist_fail,
  input  logic [15:0]                  bist_cycles,
  input  logic                         bist_ran,
  input  logic [15:0]                  swap_stall,
  input  logic [15:0]                  malformed_slots,
  input  logic [15:0]                  rejected_commands
);

  localparam int FIFO_DEPTH = CREDITS - 1;
  localparam int FIFO_COUNT_BITS = $clog2(FIFO_DEPTH + 1);
  localparam int KEEP_SLOT_BITS = SLOT_OUT_BITS / 8;
  localparam int COUNTERS_PER_BEAT = QUERIES / COUNTER_BEATS;
  localparam int LOW_BITS = COUNTER_BITS / 2;
  localparam int BEAT_BITS = $clog2(COUNTER_BEATS);
  localparam logic [BEAT_BITS-1:0] LAST_COUNTER_BEAT = BEAT_BITS'(COUNTER_BEATS - 1);

  logic [QUERIES-1:0]                          active_mask;
  logic [4:1]                                  stage_valid;
  logic [4:1]                                  stage_last;
  logic                                        lane_beat;
  logic [OUT_DATA_BITS-1:0]                    lane_data;
  logic [SLOTS*QUERIES-1:0]                    hit;
  logic                                        hit_valid;
  logic [QUERIES-1:0][2:0]                     increment;
  logic                                        increment_valid;
  logic [QUERIES-1:0][COUNTER_BITS-1:0]        counter;
  logic [QUERIES-1:0][LOW_BITS:0]              low_sum;
  logic [QUERIES-1:0]                          carry;
  logic                                        carry_valid;
  logic                                        drained;
  logic                                        readback_busy;
  logic                                        readback_status;
  logic                                        readback_clear;
  logic [BEAT_BITS-1:0]                        readback_beat;
  logic                                        readback_push;
  logic                                        readback_last;
  logic [OUT_DATA_BITS-1:0]                    counter_word;
  logic [OUT_DATA_BITS-1:0]                    status_word;
  logic                                        in_valid;
  logic [OUT_DATA_BITS-1:0]                    in_data;
  logic [SLOTS-1:0]                            in_keep;
  logic                                        in_last;
  logic                                        output_free;
  logic                                        output_direct;
  logic                                        fifo_nonempty;
  logic                                        fifo_push;
  logic                                        fifo_pop;
  logic [FIFO_COUNT_BITS-1:0]                  fifo_count;
  logic [FIFO_DEPTH-1:0]                       write_select;
  logic [FIFO_DEPTH-1:0]                       read_select;
  logic [FIFO_DEPTH-1:0]                       entry_clock;
  logic [SLOTS:0]                              output_clock;
  logic [FIFO_DEPTH-1:0][OUT_DATA_BITS-1:0]    selected_data;
  logic [FIFO_DEPTH-1:0][SLOTS-1:0]            selected_keep;
  logic [FIFO_DEPTH-1:0]                       selected_last;
  logic [FIFO_DEPTH-1:0]                       selected_user;
  logic [OUT_DATA_BITS-1:0]                    head_data;
  logic [SLOTS-1:0]                            head_keep;
  logic                                        head_last;
  logic                                        head_user;
  logic [SLOTS-1:0]                            next_keep;

  // Hold active query mask
  always_ff @(posedge clk) begin
    if (!rst_n || mask_clear) begin
      active_mask <= '0;
    end else if (mask_load) begin
      active_mask <= staging_mask;
    end
  end

  // Carry beat valid and last beside the lanes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[3:1], tuple_beat};
    end
  end

  always_ff @(posedge clk) begin
    stage_last <= {stage_last[3:1], tuple_last};
  end

  assign lane_beat = stage_valid[4];

  // Mask lane results
  always_comb begin
    lane_data = '0;
    for (int k = 0; k < SLOTS; k++) begin
      lane_data[SLOT_OUT_BITS*k +: QUERIES] = match_vector[QUERIES*k +: QUERIES] & active_mask;
    end
  end

  // Register masked hits
  always_ff @(posedge clk) begin
    for (int k = 0; k < SLOTS; k++) begin
      hit[QUERIES*k +: QUERIES] <= match_vector[QUERIES*k +: QUERIES] & active_mask;
    end
  end

  // Count slots per query
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_valid <= 1'b0;
      increment_valid <= 1'b0;
      carry_valid <= 1'b0;
      increment <= '0;
    end else begin
      hit_valid <= lane_beat;
      increment_valid <= hit_valid;
      carry_valid <= increment_valid;
      for (int q = 0; q < QUERIES; q++) begin
        increment[q] <= hit_valid ? 3'(hit[q]) + 3'(hit[QUERIES+q]) + 3'(hit[2*QUERIES+q]) + 3'(hit[3*QUERIES+q]) : 3'd0;
      end
    end
  end

  // Update match counters
  // The low half hands its carry to the high half one edge later, which
  // keeps the carry chain short. A counter readback rotates the bank by one
  // beat at each push, so every beat takes counters 0 to 3 and the bank is
  // back in place after the last beat. Read with clear rotates zeros in.
  always_comb begin
    for (int q = 0; q < QUERIES; q++) begin
      low_sum[q] = {1'b0, counter[q][LOW_BITS-1:0]} + (LOW_BITS+1)'(increment[q]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counter <= '0;
      carry <= '0;
    end else if (readback_push && !readback_status) begin
      carry <= '0;
      for (int q = 0; q < QUERIES - COUNTERS_PER_BEAT; q++) begin
        counter[q] <= counter[q+COUNTERS_PER_BEAT];
      end
      for (int i = 0; i < COUNTERS_PER_BEAT; i++) begin
        counter[QUERIES-COUNTERS_PER_BEAT+i] <= readback_clear ? '0 : counter[i];
      end
    end else begin
      for (int q = 0; q < QUERIES; q++) begin
        carry[q] <= low_sum[q][LOW_BITS];
        counter[q][LOW_BITS-1:0] <= low_sum[q][LOW_BITS-1:0];
        counter[q][COUNTER_BITS-1:LOW_BITS] <= counter[q][COUNTER_BITS-1:LOW_BITS] + (COUNTER_BITS-LOW_BITS)'(carry[q]);
      end
    end
  end

  // Wait for earlier tuples to be counted
  // A readback request arrives two edges after its command was accepted, so
  // the last earlier tuple is already in the stage registers and the ingress
  // register need not be watched from here.
  assign drained = ~((|stage_valid) | hit_valid | increment_valid | carry_valid);

  // Sequence readback packets
  assign readback_push = readback_busy & drained & credit_free;
  assign readback_last = readback_status | (readback_beat == LAST_COUNTER_BEAT);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      readback_busy <= 1'b0;
      readback_status <= 1'b0;
      readback_clear <= 1'b0;
      readback_beat <= '0;
      readback_done <= 1'b0;
    end else begin
      readback_done <= readback_push & readback_last;
      if (read_counters) begin
        readback_busy <= 1'b1;
        readback_status <= 1'b0;
        readback_clear <= read_clear;
        readback_beat <= '0;
      end else if (read_status || status_request) begin
        readback_busy <= 1'b1;
        readback_status <= 1'b1;
        readback_clear <= 1'b0;
        readback_beat <= '0;
      end else if (readback_push) begin
        readback_busy <= ~readback_last;
        readback_beat <= readback_beat + 1'b1;
      end
    end
  end

  assign credit_take = readback_push;
  assign status_queued = readback_push & readback_status;

  // Assemble readback words
  always_comb begin
    counter_word = '0;
    for (int i = 0; i < COUNTERS_PER_BEAT; i++) begin
      counter_word[SLOT_OUT_BITS*i +: COUNTER_BITS] = counter[i];
    end
  end

  always_comb begin
    status_word = '0;
    status_word[QUERIES-1:0] = active_mask;
    status_word[64 +: MACROS] = bist_fail;
    status_word[143:128] = bist_cycles;
    status_word[159:144] = swap_stall;
    status_word[175:160] = malformed_slots;
    status_word[191:176] = rejected_commands;
    status_word[199:192] = 8'(QUERIES);
    status_word[200] = bist_ran;
  end

  // Select the beat entering the queue
  assign in_valid = lane_beat | readback_push;
  assign in_data = readback_push ? (readback_status ? status_word : counter_word) : lane_data;
  assign in_keep = readback_push ? '1 : match_valid;
  assign in_last = readback_push ? readback_last : stage_last[4];

  // Steer into output register or FIFO
  // Readback beats always pass through the FIFO to keep the output
  // register's input mux at two sources.
  assign output_free = ~m_axis_tvalid | m_axis_tready;
  assign fifo_nonempty = fifo_count != '0;
  assign output_direct = lane_beat & output_free & ~fifo_nonempty;
  assign fifo_push = in_valid & ~output_direct;
  assign fifo_pop = output_free & fifo_nonempty;

  // Track FIFO occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_count <= '0;
      write_select <= FIFO_DEPTH'(1);
      read_select <= FIFO_DEPTH'(1);
    end else begin
      fifo_count <= fifo_count + FIFO_COUNT_BITS'(fifo_push) - FIFO_COUNT_BITS'(fifo_pop);
      if (fifo_push) begin
        write_select <= {write_select[FIFO_DEPTH-2:0], write_select[FIFO_DEPTH-1]};
      end
      if (fifo_pop) begin
        read_select <= {read_select[FIFO_DEPTH-2:0], read_select[FIFO_DEPTH-1]};
      end
    end
  end

  // Write FIFO entries
  // Every arriving beat is written at the write position, which is free
  // whenever a beat can arrive because the credits cover the queue. A beat
  // that goes straight to the output register leaves the pointer in place.
  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_entry
    logic [OUT_DATA_BITS-1:0] data;
    logic [SLOTS-1:0]         keep;
    logic                     last;
    logic                     user;

    spf_clock_gate u_entry_gate (
      .clk,
      .enable(in_valid & write_select[i]),
      .test_enable(scan_en),
      .gated_clock(entry_clock[i])
    );

    always_ff @(posedge entry_clock[i]) begin
      data <= in_data;
      keep <= in_keep;
      last <= in_last;
      user <= readback_push;
    end

    // Gate entry onto the head bus
    assign selected_data[i] = data & {OUT_DATA_BITS{read_select[i]}};
    assign selected_keep[i] = keep & {SLOTS{read_select[i]}};
    assign selected_last[i] = last & read_select[i];
    assign selected_user[i] = user & read_select[i];
  end

  // Select FIFO head
  always_comb begin
    head_data = '0;
    head_keep = '0;
    for (int i = 0; i < FIFO_DEPTH; i++) begin
      head_data = head_data | selected_data[i];
      head_keep = head_keep | selected_keep[i];
    end
  end

  assign head_last = |selected_last;
  assign head_user = |selected_user;

  // Gate output register clocks
  // m_axis_tready reaches six clock gate enables instead of the load enables
  // of 290 flops, which its input budget leaves no time to buffer.
  for (genvar k = 0; k <= SLOTS; k++) begin : g_output_gate
    spf_clock_gate u_output_gate (
      .clk,
      .enable(output_free),
      .test_enable(scan_en),
      .gated_clock(output_clock[k])
    );
  end

  // Load output valid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
    end else if (output_free) begin
      m_axis_tvalid <= fifo_nonempty | lane_beat;
    end
  end

  // Load output side band
  // These need no reset. The valid register is cleared in reset, so the
  // gate stays open through reset and loads known values from the lanes and
  // the emptied queue.
  assign next_keep = fifo_nonempty ? head_keep : match_valid;

  always_ff @(posedge output_clock[SLOTS]) begin
    for (int k = 0; k < SLOTS; k++) begin
      m_axis_tkeep[KEEP_SLOT_BITS*k +: KEEP_SLOT_BITS] <= {KEEP_SLOT_BITS{next_keep[k]}};
    end
    m_axis_tlast <= fifo_nonempty ? head_last : stage_last[4] & lane_beat;
    m_axis_tuser <= fifo_nonempty & head_user;
  end

  // Load output data
  for (genvar k = 0; k < SLOTS; k++) begin : g_output_data
    logic [SLOT_OUT_BITS-1:0] data;

    always_ff @(posedge output_clock[k]) begin
      data <= fifo_nonempty ? head_data[SLOT_OUT_BITS*k +: SLOT_OUT_BITS] : lane_data[SLOT_OUT_BITS*k +: SLOT_OUT_BITS];
    end

    assign m_axis_tdata[SLOT_OUT_BITS*k +: SLOT_OUT_BITS] = data;
  end

  // Return credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
    end else begin
      credit_return <= m_axis_tvalid & m_axis_tready;
    end
  end

endmodule
