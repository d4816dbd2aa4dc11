# Clock tree options of fru_top for laypnr's builder, handed to the stock flow as CTS_ARGS
# (which replaces the flow's own flags, so those are repeated here).
# The builder balances the top's registers against the slices' insertion delay from their
# views; its skew between registers is bounded at 50 ps. In run r16, without the bound, the
# registers spread from 670 to 1,042 ps; with it (r18 to r22) the builder reports 28 to
# 34 ps between registers (log_excerpts.rst).
CTS_ARGS_fru_top = -sink_clustering_enable -repair_clock_nets \
  -buf_list {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L} -max_skew 50
