// Picks the four largest eigenvalue estimates from the diagonal file, largest first.
module toa_select (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  output logic [3:0]  diag_read_index,
  input  logic [23:0] diag_read_data,
  output logic        done,            // pulse, order stable until the next start
  output logic [3:0]  order [4]
);

  logic [4:0]  read_count;
  logic        reading;
  logic        data_valid;
  logic        data_last;
  logic [3:0]  data_index;

  // DIAGONAL READS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_count <= '0;
      data_valid <= 1'b0;
      data_last <= 1'b0;
      done <= 1'b0;
    end else begin
      if (start) begin
        reading <= 1'b1;
        read_count <= '0;
      end else if (reading) begin
        read_count <= read_count + 5'd1;
        if (read_count == 5'd15) begin
          reading <= 1'b0;
        end
      end
      data_valid <= reading;
      data_last <= reading && (read_count == 5'd15);
      done <= data_valid && data_last;
    end
  end

  assign diag_read_index = read_count[3:0];

  always_ff @(posedge clk) begin
    data_index <= read_count[3:0];
  end

  // SORTED INSERTION
  // Entries arrive in index order and a new one must be strictly larger to pass an
  // older one, so a tie keeps the lower index first.
  logic signed [23:0] value [4];
  logic [3:0] filled;
  logic [3:0] above;

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      above[slot] = !filled[slot] || ($signed(diag_read_data) > value[slot]);
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      for (int slot = 0; slot < 4; slot++) begin
        filled[slot] <= 1'b0;
      end
    end else if (data_valid) begin
      for (int slot = 0; slot < 4; slot++) begin
        if (above[slot]) begin
          if (slot == 0 || !above[slot - 1]) begin
            value[slot] <= $signed(diag_read_data);
            order[slot] <= data_index;
            filled[slot] <= 1'b1;
          end else begin
            value[slot] <= value[slot - 1];
            order[slot] <= order[slot - 1];
            filled[slot] <= filled[slot - 1];
          end
        end
      end
    end
  end

endmodule
