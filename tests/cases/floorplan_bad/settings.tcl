set signal_layers M2-M9
set target_utilization 0.60
set frozen_outline {}
