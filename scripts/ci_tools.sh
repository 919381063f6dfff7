#!/usr/bin/env bash
# =============================================================================
# ci_tools.sh  Install and list what the landing checks use
# =============================================================================
# The EDA tools and the sign-off command come with the machine image; a
# missing one fails here rather than in a later step.

set -u
missing=0

# Python packages that the model imports
if ! python3 -c "import numpy" 2>/dev/null; then
    python3 -m pip install --quiet numpy || missing=1
fi

# KLayout's module for the GDS merge
if ! python3 -c "import klayout.db" 2>/dev/null; then
    python3 -m pip install --quiet klayout || missing=1
fi

# ImageMagick for the README's pictures
if ! convert -version 2>/dev/null | grep -q ImageMagick; then
    apt-get update -qq && apt-get install -y -qq imagemagick > /dev/null || missing=1
fi

for tool in signoff verilator openroad yosys make python3 convert; do
    if command -v "$tool" > /dev/null; then
        echo "found $tool: $(command -v "$tool")"
    else
        echo "missing $tool"
        missing=1
    fi
done

make -s versions || missing=1
exit $missing
