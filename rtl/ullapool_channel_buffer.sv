// Two ping-pong channel buffers between the IDFT and the matrix array.
module ullapool_channel_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // FILL SIDE
  output logic         cb_fill_ready,
  input  logic         cb_write_enable,
  input  logic [5:0]   cb_write_address,
  input  logic [127:0] cb_write_data,
  input  logic         cb_fill_done,
  input  logic [15:0]  cb_fill_lambda,
  input  logic         cb_fill_last,

  // READ SIDE
  output logic         cb_read_ready,
  output logic [15:0]  cb_read_lambda,
  output logic         cb_read_last,
  input  logic         cb_read_enable,
  input  logic [5:0]   cb_read_address,
  output logic [127:0] cb_read_data,
  input  logic         cb_release
);

  // BUFFER STATE
  logic        fill_pointer;
  logic        read_pointer;
  logic [1:0]  full;
  logic [15:0] lambda [2];
  logic [1:0]  last;

  logic        fill_pointer_next;
  logic        read_pointer_next;
  logic [1:0]  full_next;

  always_comb begin
    full_next         = full;
    fill_pointer_next = fill_pointer;
    read_pointer_next = read_pointer;
    if (cb_fill_done) begin
      full_next[fill_pointer] = 1'b1;
      fill_pointer_next       = !fill_pointer;
    end
    if (cb_release) begin
      full_next[read_pointer] = 1'b0;
      read_pointer_next       = !read_pointer;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_pointer  <= 1'b0;
      read_pointer  <= 1'b0;
      full          <= 2'b00;
      cb_fill_ready <= 1'b0;
      cb_read_ready <= 1'b0;
    end else begin
      fill_pointer  <= fill_pointer_next;
      read_pointer  <= read_pointer_next;
      full          <= full_next;
      cb_fill_ready <= !full_next[fill_pointer_next];
      cb_read_ready <= full_next[read_pointer_next];
    end
  end

  always_ff @(posedge clk) begin
    if (cb_fill_done) begin
      lambda[fill_pointer] <= cb_fill_lambda;
      last[fill_pointer]   <= cb_fill_last;
    end
  end

  // The read-side copies are taken from the buffer that will be read next,
  // so a fill done to the same buffer in this cycle is included.
  always_ff @(posedge clk) begin
    if (cb_fill_done && fill_pointer == read_pointer_next) begin
      cb_read_lambda <= cb_fill_lambda;
      cb_read_last   <= cb_fill_last;
    end else begin
      cb_read_lambda <= lambda[read_pointer_next];
      cb_read_last   <= last[read_pointer_next];
    end
  end

  // MEMORIES
  // SRAM 2b + h holds ports 4q + 2h and 4q + 2h + 1 of buffer b.
  logic [63:0] read_word [4];
  logic        read_returning;
  logic        read_buffer;

  for (genvar memory = 0; memory < 4; memory++) begin : g_memory
    logic writing;
    logic reading;

    assign writing = cb_write_enable && fill_pointer == (memory >= 2);
    assign reading = cb_read_enable && read_pointer == (memory >= 2);

    ullapool_sram_128x64 u_sram (
      .clk       (clk),
      .scan_en   (scan_en),
      .enable    (writing || reading),
      .write     (writing),
      .address   ({1'b0, writing ? cb_write_address : cb_read_address}),
      .write_data(cb_write_data[64 * (memory % 2) +: 64]),
      .read_data (read_word[memory])
    );
  end

  // READ DATA
  always_ff @(posedge clk) begin
    if (!rst_n)
      read_returning <= 1'b0;
    else
      read_returning <= cb_read_enable;
  end

  always_ff @(posedge clk) begin
    if (cb_read_enable)
      read_buffer <= read_pointer;
    if (read_returning)
      cb_read_data <= read_buffer ? {read_word[3], read_word[2]} : {read_word[1], read_word[0]};
  end

  always_ff @(posedge clk) begin
    if (rst_n)
      assert (!(cb_write_enable && cb_read_enable && fill_pointer == read_pointer));
  end

endmodule
