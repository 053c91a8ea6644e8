[limits]
ir_drop_pct = 3.0

[power]
mode = "shift"
