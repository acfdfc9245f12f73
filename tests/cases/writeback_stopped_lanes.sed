# prf_top_writeback with each lane's valid bits held while its port register
# waits at a collision, so that the lane stops behind a lost collision
s/^        stage_valid <= {stage_valid\[DELAY-2:0\], grant\[port\]};$/        if (advance[port]) stage_valid <= {stage_valid[DELAY-2:0], grant[port]};/
