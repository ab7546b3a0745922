#!/bin/bash
# Usage: check_b0_rules.sh LEVEL CONFIG DATABASE SPEF; CHECK_LIBS names the SS libraries, CHECK_OUT a folder
set -uo pipefail
cd "$(dirname "$0")/.."

level=${1:?level}
config=${2:?sign-off configuration}
database=${3:?database}
spef=${4:?parasitics}

# Modes and their constraints, as the sign-off configuration lists them
modes=$(python3 -c '
import sys, tomllib
config = tomllib.load(open(sys.argv[1], "rb"))
for mode in config.get("mode", []):
    print(mode["name"], ",".join(mode["sdc"]))
' "$config") || modes=""
if [ -z "$modes" ]; then
  echo "no modes in $config"
  echo "CHECK ${level}_b0_rules - - FAIL"
  exit 1
fi

status=0
while read -r mode files; do
  env LEVEL="$level" CHECK_MODE="$mode" CHECK_SDC="${files//,/ }" CHECK_DB="$database" CHECK_SPEF="$spef" \
    openroad -exit -no_splash -threads 1 scripts/check_b0_rules.tcl || status=1
done <<< "$modes"
exit $status
