#!/bin/bash
# Presence of the design tools

set -euo pipefail

# Stop on the first tool that is not installed
for tool in gatesyn laypnr poppy eqcheck; do
    command -v $tool > /dev/null || { echo "missing tool: $tool"; exit 1; }
done
echo "tools: synthesis, layout, simulation and equivalence tools found"
