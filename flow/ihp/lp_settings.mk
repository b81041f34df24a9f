# Settings of vd_ihp_lp from the clock tree on (read by flow/ihp/lp.mk)

# Clock tree. Release 1.1's tree builder, left to choose, characterized one
# buffer and built all 705 tree buffers from sg13g2_buf_16; they take 20.6 of
# the 65.68 mW, 13.8 of it internal. Priced on release 1.1's routed wires,
# leaves at buf_4 and the trunk at buf_8 save 10.8 mW. The builder here picks
# from buf_4 and buf_8, with buf_4 at the sink clusters. The root buffer is
# buf_8 too: the builder also takes the root buffer for whole H-tree levels
# and for its delay buffers, and with buf_16 there (attempt 1, ihp-lp-1) it
# put buf_16 on 215 of 697 tree buffers, 3.6 mW at global route. The dummy
# loads that balanced the leaves (174 cells, 0.26 mW priced) are left out.
# The other arguments are release 1.1's (CTS_BUF_DISTANCE, CTS_CLUSTER_SIZE
# of config.mk and the flow's defaults), repeated because CTS_ARGS replaces
# them.
IHP_LP_CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers 100 \
	-sink_clustering_size 8 -buf_list {sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_8 \
	-sink_clustering_buffer sg13g2_buf_4 -dont_use_dummy_load

