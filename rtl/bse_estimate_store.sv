// Two estimate buffers of two memories each, written by the despreader and read by the top.
module bse_estimate_store (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  // Despreader words, index = store half
  input  logic [1:0]      write_valid,
  input  logic [1:0]      write_buffer,
  input  logic [1:0][7:0] write_address,
  input  logic [1:0][63:0] write_data,
  input  logic [1:0]      write_prb_last,
  output logic            subband_written,   // last word of a subband is written
  // Read-back of ports 2 and 3 for the energies
  input  logic            back_valid,
  input  logic            back_buffer,
  input  logic [7:0]      back_address,
  output logic [63:0]     back_data,         // two cycles after the request
  // Buffer hand-out to the ingress
  input  logic            allocate,          // a subband starts and takes allocate_buffer
  input  logic            withdraw,          // the subband that took the last buffer was cut
  output logic            allocate_buffer,
  output logic            allocate_free,
  // Ports
  input  logic            rd_valid,
  input  logic [9:0]      rd_addr,
  output logic [63:0]     rd_data,
  input  logic            buf_release
);

  // PORT REGISTERS
  logic       read_valid;
  logic [9:0] read_address;
  logic       release_pulse;

  always_ff @(posedge clk) begin
    read_address <= rd_addr;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid    <= 1'b0;
      release_pulse <= 1'b0;
    end else begin
      read_valid    <= rd_valid;
      release_pulse <= buf_release;
    end
  end

  // BUFFER HAND-OUT
  // Buffers are taken and released in turn. A cut subband gives its buffer
  // back at once, and the next subband takes the same buffer again.
  logic [1:0] held;
  logic       release_buffer;

  assign allocate_free = ~held[allocate_buffer];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held            <= '0;
      allocate_buffer <= 1'b0;
      release_buffer  <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if ((allocate && allocate_buffer == 1'(b))) begin
          held[b] <= 1'b1;
        end else if ((withdraw && allocate_buffer != 1'(b)) || (release_pulse && release_buffer == 1'(b))) begin
          held[b] <= 1'b0;
        end
      end
      if (allocate || withdraw) begin
        allocate_buffer <= ~allocate_buffer;
      end
      if (release_pulse) begin
        release_buffer <= ~release_buffer;
      end
    end
  end

  // MEMORIES
  // Memory 2b + h holds half h of buffer b. The top reads only buffers that
  // were handed out and the energy read-back only the buffer being written,
  // between the PRB's writes, so no two requests meet on one memory; a write
  // would win, then the top.
  logic [3:0][63:0] memory_data;

  for (genvar m = 0; m < 4; m++) begin : g_memory
    localparam int HALF   = m % 2;
    localparam int BUFFER = m / 2;

    logic       write_here;
    logic       read_here;
    logic       back_here;

    assign write_here = write_valid[HALF] && write_buffer[HALF] == 1'(BUFFER);
    assign read_here  = read_valid && read_address[9:8] == 2'(m);
    assign back_here  = back_valid && HALF == 1 && back_buffer == 1'(BUFFER);

    bse_sram_256x64 u_sram (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (write_here | read_here | back_here),
      .we      (write_here),
      .addr    (write_here ? write_address[HALF] : read_here ? read_address[7:0] : back_address),
      .wdata   (write_data[HALF]),
      .rdata   (memory_data[m])
    );
  end

  assign back_data = memory_data[{back_buffer, 1'b1}];

  // READ DATA
  // Request on the pins in cycle 0, port register in 1, memory in 2, wrapper
  // register in 3, output register in 4.
  logic       read_clk;
  logic       read_1;
  logic       read_2;
  logic [1:0] select_1;
  logic [1:0] select_2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_1 <= 1'b0;
      read_2 <= 1'b0;
    end else begin
      read_1 <= read_valid;
      read_2 <= read_1;
    end
  end

  bse_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_valid | read_1 | read_2),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    select_1 <= read_address[9:8];
    select_2 <= select_1;
    rd_data  <= memory_data[select_2];
  end

  // COMPLETION
  // The odd beams of ports 2 and 3 are written last; beam 15 closes the PRB.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      subband_written <= 1'b0;
    end else begin
      subband_written <= write_valid[1] && write_prb_last[1] && write_address[1][3:0] == 4'd15;
    end
  end

endmodule
