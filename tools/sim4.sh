#!/bin/bash
# Four-state simulation of a file list: tools/sim4.sh FILELIST TOP
set -euo pipefail
exec poppy sim -nospecify -f "$1" --top "$2"
