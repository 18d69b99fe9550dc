// March C- controller

module spf_bist_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,
  output logic       busy,
  output logic       done,
  output logic       ce,
  output logic       we,
  output logic [7:0] addr,
  output logic       wdata,
  output logic       check,
  output logic       expected,
  output logic       clear
);

  localparam logic [2:0] FIRST_ELEMENT = 3'd0;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [7:0] LAST_INDEX = 8'hff;

  logic       running;
  logic [2:0] element;
  logic [7:0] index;
  logic       write_phase;
  logic       descending;
  logic       last_at_address;
  logic       last_operation;
  logic       read_issued;
  logic       read_pending;
  logic       expected_issued;
  logic       expected_pending;
  logic [3:0] final_stages;

  // Decode current element
  // Elements 1 to 4 read then write at each address, element 0 only writes
  // and element 5 only reads. Elements 3 and 4 run downwards.
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign last_at_address = write_phase || (element == LAST_ELEMENT);
  assign last_operation = last_at_address && (index == LAST_INDEX) && (element == LAST_ELEMENT);

  // Step through elements and addresses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      element <= FIRST_ELEMENT;
      index <= '0;
      write_phase <= 1'b1;
    end else if (start) begin
      running <= 1'b1;
      element <= FIRST_ELEMENT;
      index <= '0;
      write_phase <= 1'b1;
    end else if (running) begin
      if (!last_at_address) begin
        write_phase <= 1'b1;
      end else if (index != LAST_INDEX) begin
        index <= index + 8'd1;
        write_phase <= (element == FIRST_ELEMENT);
      end else if (element != LAST_ELEMENT) begin
        element <= element + 3'd1;
        index <= '0;
        write_phase <= 1'b0;
      end else begin
        running <= 1'b0;
      end
    end
  end

  // Register memory controls
  // The write value and the read expectation both follow element[0]: writes
  // of elements 0, 2 and 4 are zero, reads of elements 2 and 4 expect one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ce <= 1'b0;
      we <= 1'b0;
      addr <= '0;
      wdata <= 1'b0;
      read_issued <= 1'b0;
      expected_issued <= 1'b0;
    end else begin
      ce <= running;
      we <= running && write_phase;
      addr <= descending ? ~index : index;
      wdata <= element[0];
      read_issued <= running && !write_phase;
      expected_issued <= ~element[0];
    end
  end

  // Align check with read data
  // The macro samples the address one edge after these outputs and the
  // collar read register loads one edge later, so the check follows the
  // read by two stages.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      check <= 1'b0;
      expected_pending <= 1'b0;
      expected <= 1'b0;
    end else begin
      read_pending <= read_issued;
      check <= read_pending;
      expected_pending <= expected_issued;
      expected <= expected_pending;
    end
  end

  // Drain after last read
  // Done rises one edge after the fail flags take the last check, which
  // leaves room for one register stage on the outputs.
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      final_stages <= '0;
    end else begin
      final_stages <= {final_stages[2:0], running && last_operation};
    end
  end

  // Report status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      clear <= 1'b0;
    end else begin
      clear <= start;
      if (start) begin
        busy <= 1'b1;
        done <= 1'b0;
      end else if (final_stages[3]) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end
  end

endmodule
