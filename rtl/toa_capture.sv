// CSI intake into the capture SRAMs and job control of the solver.
module toa_capture (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // CSI stream
  input  logic         csi_valid,
  input  logic         csi_first,
  input  logic [95:0]  csi_data,
  output logic         csi_ready,

  // Capture SRAM write port, all four chains
  output logic         memory_write,
  output logic [6:0]   memory_address,
  output logic [255:0] memory_data,

  // Sequencer flags
  input  logic         job_allowed,
  input  logic         solver_available,
  output logic         quiescent,
  output logic         solver_clock_request,

  // Configuration source
  input  logic [2:0]   cfg_d,
  input  logic [31:0]  cfg_threshold,

  // Solver job
  output logic         job_start,
  output logic         job_half,
  output logic [2:0]   job_d,
  output logic [31:0]  job_threshold,
  output logic [3:0]   job_sequence,
  input  logic         result_taken,

  // Events
  output logic         last_beat,
  output logic         measurement_dropped,
  output logic         job_repeated
);

  logic [6:0]  beat_count;      // position of the next beat, 0 while waiting for csi_first
  logic        at_final;        // beat_count is 127
  logic        discarding;      // inside a run of stray beats
  logic        beat_restart;
  logic        beat_in_order;
  logic [6:0]  beat_position;
  logic [95:0] beat_data;
  logic [95:0] even_tones;
  logic        fill_half;
  logic        job_busy;        // job taken and its result not yet in the result register
  logic        job_taken;
  logic        pending;         // forced-off job waiting to run again
  logic [3:0]  sequence_count;

  logic start_possible;
  logic accept;
  logic restart;
  logic stray;
  logic in_order;
  logic start_new;
  logic start_repeat;
  logic forced_off;
  logic even_beat;

  // HANDSHAKE
  // Only the beat counter and the job flags see csi_valid in its own cycle. Tone pairing, the SRAM
  // write and the job's half and configuration follow one cycle later from the input register.
  assign start_possible = job_allowed & ~job_busy & ~pending;

  // The last beat of a measurement is held until the solver can take its half.
  assign csi_ready = rst_n & (~at_final | start_possible);
  assign accept = csi_valid & csi_ready;

  assign restart = accept & csi_first;
  assign stray = accept & ~csi_first & (beat_count == 7'd0);
  assign in_order = accept & ~csi_first & (beat_count != 7'd0);

  assign start_new = in_order & at_final;
  assign start_repeat = pending & job_allowed & ~job_busy;
  assign forced_off = job_busy & ~solver_available;

  // BEAT COUNTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= 7'd0;
      at_final <= 1'b0;
      discarding <= 1'b0;
    end else if (restart) begin
      beat_count <= 7'd1;
      at_final <= 1'b0;
      discarding <= 1'b0;
    end else if (stray) begin
      discarding <= 1'b1;
    end else if (in_order) begin
      beat_count <= beat_count + 7'd1;
      at_final <= beat_count == 7'd126;
    end
  end

  // Every partial measurement and every run of stray beats counts once.
  always_ff @(posedge clk) begin
    if (!rst_n)
      measurement_dropped <= 1'b0;
    else
      measurement_dropped <= (restart & (beat_count != 7'd0)) | (stray & ~discarding);
  end

  // CLOCK GATES
  // The input register, the tone register and the job fields load only on their enables, so each
  // group takes its clock through a gate instead of a hold multiplexer.
  logic beat_clk;
  logic tone_clk;
  logic job_clk;
  logic job_load;

  assign job_load = job_taken | !rst_n;

  toa_clock_gate u_beat_clock_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (test_mode),
    .gated_clk   (beat_clk)
  );

  toa_clock_gate u_tone_clock_gate (
    .clk         (clk),
    .enable      (even_beat),
    .test_enable (test_mode),
    .gated_clk   (tone_clk)
  );

  toa_clock_gate u_job_clock_gate (
    .clk         (clk),
    .enable      (job_load),
    .test_enable (test_mode),
    .gated_clk   (job_clk)
  );

  // INPUT REGISTER
  always_ff @(posedge beat_clk) begin
    beat_data <= csi_data;
    beat_position <= beat_count;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_restart <= 1'b0;
      beat_in_order <= 1'b0;
    end else begin
      beat_restart <= restart;
      beat_in_order <= in_order;
    end
  end

  // TONE PAIRING
  assign even_beat = beat_restart | (beat_in_order & ~beat_position[0]);

  always_ff @(posedge tone_clk) begin
    even_tones <= beat_data;
  end

  // SRAM WRITE
  // An odd beat is written from the input register with its even partner, so the SRAM samples
  // it at the edge after the beat was accepted.
  assign memory_write = beat_in_order & beat_position[0];
  assign memory_address = {fill_half, beat_position[6:1]};

  for (genvar chain = 0; chain < 4; chain++) begin : g_chain
    assign memory_data[64*chain+:64] = {16'b0, beat_data[24*chain+:24], even_tones[24*chain+:24]};
  end

  // JOB CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_busy <= 1'b0;
      pending <= 1'b0;
    end else if (start_new | start_repeat) begin
      job_busy <= 1'b1;
      pending <= 1'b0;
    end else if (forced_off) begin
      job_busy <= 1'b0;
      pending <= 1'b1;
    end else if (result_taken) begin
      job_busy <= 1'b0;
    end
  end

  // The half flips after the last word is written, and a new job keeps the half and configuration it takes here.
  always_ff @(posedge job_clk) begin
    if (!rst_n) begin
      fill_half <= 1'b0;
      job_half <= 1'b0;
      job_d <= 3'd0;
      job_threshold <= 32'd0;
      job_sequence <= 4'd0;
      sequence_count <= 4'd0;
    end else begin
      fill_half <= ~fill_half;
      job_half <= fill_half;
      job_d <= cfg_d;
      job_threshold <= cfg_threshold;
      job_sequence <= sequence_count;
      sequence_count <= sequence_count + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_taken <= 1'b0;
      job_start <= 1'b0;
      last_beat <= 1'b0;
      job_repeated <= 1'b0;
    end else begin
      job_taken <= start_new;
      job_start <= job_taken | start_repeat;
      last_beat <= start_new;
      job_repeated <= start_repeat;
    end
  end

  assign quiescent = ~job_busy;

  // The solver returns to idle at the edge that hands its result over, so its clock is needed only while busy.
  assign solver_clock_request = job_busy;

endmodule
