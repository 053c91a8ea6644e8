# the functional load is judged at 1.25 times its power, so 3% becomes 2.4% at its own power
[limits]
ir_drop_pct = 2.4

[power]
mode = "func"
