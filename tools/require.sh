#!/usr/bin/env bash
# Installed design tools
set -euo pipefail

missing=0
for command in gatesyn laypnr poppy eqcheck; do
    if command -v "$command" >/dev/null 2>&1; then
        echo "tools: $command found"
    else
        echo "tools: $command is not installed (see tools/README.rst)"
        missing=1
    fi
done
exit $missing
