# Every step times by the cells' tables on the placed or routed wires, as
# sign-off does, so that no repair buffers against crosstalk.
set_signoff_aim -placed
