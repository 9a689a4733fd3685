module cru_port_trace (
  input wire clk_core,
  input wire dm_valid,
  input wire dm_sof,
  input wire [1:0] dm_mod,
  input wire [63:0] dm_data,
  input wire st_slip,
  input wire st_slip_dir,
  input wire st_frame_error,
  input wire st_lock,
  input wire cfg_ack,
  input wire [31:0] cfg_rdata,
  input wire [16:0] scan_out
);
  int file = 0;
  int cycle = -1;
  string path;

  initial begin
    if (!$value$plusargs("port_trace=%s", path)) $fatal(1, "port trace: +port_trace=FILE not given");
    file = $fopen(path, "w");
    if (file == 0) $fatal(1, "port trace: cannot write %s", path);
    $fdisplay(file, "cycle dm_valid dm_sof dm_mod dm_data st_slip st_slip_dir st_frame_error st_lock cfg_ack cfg_rdata scan_out");
  end

  // cycles counted as the testbench counts them, ports sampled where it compares them
  always @(posedge clk_core) cycle <= cycle + 1;

  always @(negedge clk_core)
    if (file != 0 && cycle >= 0)
      $fdisplay(file, "%0d %b %b %b %h %b %b %b %b %b %h %h", cycle, dm_valid, dm_sof, dm_mod, dm_data,
                st_slip, st_slip_dir, st_frame_error, st_lock, cfg_ack, cfg_rdata, scan_out);

  final if (file != 0) $fclose(file);
endmodule

bind cru cru_port_trace u_cru_port_trace (
  .clk_core(clk_core),
  .dm_valid(dm_valid),
  .dm_sof(dm_sof),
  .dm_mod(dm_mod),
  .dm_data(dm_data),
  .st_slip(st_slip),
  .st_slip_dir(st_slip_dir),
  .st_frame_error(st_frame_error),
  .st_lock(st_lock),
  .cfg_ack(cfg_ack),
  .cfg_rdata(cfg_rdata),
  .scan_out(scan_out)
);
