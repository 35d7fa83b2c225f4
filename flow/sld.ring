# ----------------------------------------------------------------------------
# sld.ring  Control ring fields and their reset values
# ----------------------------------------------------------------------------
# Fields run from position 0 at ring_so toward ring_si, least significant bit
# first. A field named with {column} is repeated for columns 0 to C - 1. The
# model column names the member of settings_t in the reference model, or the
# bit of the three captured status flags.

columns 32

field                | width | reset | kind    | model             | unit            | takes effect
dropped_edges        | 1     | 0     | status  | status[0]         | edge unit       | read only, sticky until cleared, loaded at ring_capture
truncated_rows       | 1     | 0     | status  | status[1]         | memory          | read only, sticky until cleared, loaded at ring_capture
lost_update          | 1     | 0     | status  | status[2]         | ring            | read only, sticky until cleared, loaded at ring_capture
clear_status         | 1     | 0     | setting | clear_status      | edge unit, ring | clears dropped_edges and truncated_rows one cycle after the frame start copy, lost_update when the ring accepts the update
edge_threshold       | 12    | 256   | setting | edge_threshold    | edge unit       | frame start beat that takes a pending copy
width_threshold_w1   | 10    | 24    | setting | width_low         | code unit       | first row of a frame that carries the copy mark
width_threshold_w2   | 10    | 48    | setting | width_high        | code unit       | first row of a frame that carries the copy mark
confidence_margin    | 10    | 4     | setting | margin            | code unit       | first row of a frame that carries the copy mark
penalty_p0           | 8     | 16    | setting | penalty_same      | back end        | row with the copy mark, or its truncated-row label
penalty_p1           | 8     | 8     | setting | penalty_skip1     | back end        | row with the copy mark, or its truncated-row label
penalty_p2           | 8     | 16    | setting | penalty_skip2     | back end        | row with the copy mark, or its truncated-row label
unresolved_threshold | 4     | 0     | setting | unresolved_limit  | back end        | row with the copy mark, or its truncated-row label
window_{column}      | 8     | 0     | setting | windows[{column}] | back end        | row with the copy mark, or its truncated-row label
