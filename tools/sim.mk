# Simulator of the four-state checks: a file list and a top module in, exit 1 on an error
SIM4_RUN := tools/sim4.sh
