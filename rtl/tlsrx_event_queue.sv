module tlsrx_event_queue
  import tlsrx_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // resumes from the flow pipeline
  input  logic         resume_valid,
  input  logic [7:0]   resume_flow,

  // checker reservation
  output logic         evt_room,
  input  logic         evt_reserve,
  input  logic         evt_release,
  input  logic         evt_post,
  input  logic [127:0] evt_word,

  // event port
  output logic         evt_valid,
  input  logic         evt_ready,
  output logic [127:0] evt_data,

  // queue level for STATUS
  output logic [2:0]   evt_level
);

  assign evt_room = 1'b0;
  assign evt_valid = 1'b0;
  assign evt_data = 128'd0;
  assign evt_level = 3'd0;

endmodule
