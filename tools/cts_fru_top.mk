# Clock tree options of fru_top for laypnr's builder, handed to the stock flow as CTS_ARGS
# (which replaces the flow's own flags, so those are repeated here).
# The builder balances the top's registers against the slices' insertion delay from their
# views; its skew between registers is bounded at 50 ps. In run r16, without the bound, the
# registers spread from 670 to 1,042 ps; with it (r18 to r22) the builder reports 28 to
# 34 ps between registers (log_excerpts.rst).
# The trunk (doc/plan.rst, Clock structure) starts at a BUFx24, takes the larger buffers, puts
# them up to 250 um apart and keeps the builder's own rule on every level above the
# registers, which the top's post-tree hook widens. On run r28's placement this took the
# registers' insertion from 1,025 to 922 ps and the slice clock pins' from 705 to 595 ps
# (tree trial X4 against X0, slow corner, estimated wires).
CTS_ARGS_fru_top = -sink_clustering_enable -repair_clock_nets \
  -buf_list {BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L} \
  -root_buf BUFx24_ASAP7_75t_L -distance_between_buffers 250 -apply_ndr full -max_skew 30 \
  -no_insertion_delay
