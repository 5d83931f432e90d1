// Completion ring pointers

// Head and tail count modulo 16, so a ring holds tail - head entries and is
// full at eight. Both arrays are cleared by the core reset, so that a close
// of a connection that was never opened releases nothing.
module rtx_holdback_pointers (
  input  wire       clk,
  input  wire       rst,

  // append port
  input  wire [7:0] append_conn,
  input  wire       append,
  output wire [2:0] append_slot,
  output wire       append_full,
  output wire       append_empty,

  // release queue port
  input  wire [7:0] queue_conn,
  output wire [3:0] queue_head,
  output wire [3:0] queue_tail,

  // release engine
  input  wire [7:0] load_conn,
  output wire [3:0] load_head,
  input  wire       release_entry,
  input  wire [7:0] release_conn,
  input  wire [3:0] release_head,

  // ring clear on open
  input  wire       clear,
  input  wire [7:0] clear_conn
);

  wire [1023:0] heads;
  wire [1023:0] tails;

  wire [3:0] append_head;
  wire [3:0] append_tail;
  wire [3:0] tail_next;

  // one head and tail per connection
  genvar c;
  generate
    for (c = 0; c < 256; c = c + 1) begin : g_conn
      reg [3:0] head;
      reg [3:0] tail;

      always @(posedge clk) begin
        if (rst || (clear && clear_conn == c))
          head <= 4'd0;
        else if (release_entry && release_conn == c)
          head <= release_head;
      end

      always @(posedge clk) begin
        if (rst || (clear && clear_conn == c))
          tail <= 4'd0;
        else if (append && append_conn == c)
          tail <= tail_next;
      end

      assign heads[4*c +: 4] = head;
      assign tails[4*c +: 4] = tail;
    end
  endgenerate

  // append port
  assign append_head = heads[4*append_conn +: 4];
  assign append_tail = tails[4*append_conn +: 4];
  assign append_full  = (append_tail[3] != append_head[3]) && (append_tail[2:0] == append_head[2:0]);
  assign append_empty = append_tail == append_head;
  assign append_slot  = append_tail[2:0];
  assign tail_next    = append_tail + 4'd1;

  // release queue port
  assign queue_head = heads[4*queue_conn +: 4];
  assign queue_tail = tails[4*queue_conn +: 4];

  // release engine
  assign load_head = heads[4*load_conn +: 4];

endmodule
