# A bad design for the four-state check: the port's request-ready register loses its reset and
# keeps its unknown start value. The check must fail on every port.
s/^      req_ready <= 1'b0;$/      req_ready <= req_ready;/
