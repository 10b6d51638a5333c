// Access counters bound into the partition

bind field_lookup field_table_monitor u_access_monitor (
  .clk          (clk),
  .init_active  (init_active),
  .packet_valid (packet_valid),
  .command_hit  (command_hit),
  .table_way    (table_way),
  .table_write  (table_write),
  .way_enable   (way_enable),
  .way_write    (way_write)
);

bind accum_bank bank_monitor u_access_monitor (
  .clk              (clk),
  .issue_update     (issue_kind == ISSUE_UPDATE),
  .issue_attr_write (issue_kind == ISSUE_ATTR_WRITE),
  .issue_attr_read  (issue_kind == ISSUE_ATTR_READ),
  .issue_acc_read   (issue_kind == ISSUE_ACC_READ),
  .issue_scrub      (issue_kind == ISSUE_SCRUB),
  .issue_init       (issue_kind == ISSUE_INIT),
  .merge_update     (merge_kind == ISSUE_UPDATE),
  .merge_scrub      (merge_kind == ISSUE_SCRUB),
  .merge_init       (merge_kind == ISSUE_INIT),
  .attr_enable      (attr_enable),
  .acc_read_enable  (acc_read_enable),
  .write_enable     (write_enable)
);
