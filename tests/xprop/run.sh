#!/usr/bin/env bash
# Four-state simulation of the control outputs after reset
set -euo pipefail

root="$(cd "$(dirname "$0")/../.." && pwd)"
build="${XPROP_BUILD:-$root/build/xprop}"
cells="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell"
mkdir -p "$build"

# list the sources: RTL, macro models and the kit cells the wrappers use
sources=("$root"/rtl/*.v)
macros=()
if compgen -G "$root/macros/*.v" >/dev/null; then
    macros=("$root"/macros/*.v)
fi
libraries=()
for library in SEQ AO INVBUF SIMPLE OA; do
    file="$(ls "$cells"/asap7sc7p5t_${library}_RVT_TT_*.v 2>/dev/null | head -n 1)"
    if [ -z "$file" ]; then
        echo "xprop: no $library cell models under $cells"
        exit 1
    fi
    libraries+=(-l "$file")
done

# compile; the kit models draw harmless notes about their specify paths
echo "xprop: compiling ${#sources[@]} RTL files and ${#macros[@]} macro models"
if ! iverilog -g2012 -o "$build/xprop.vvp" -s xprop_tb "$root/tests/xprop/xprop_tb.v" \
        "${sources[@]}" "${macros[@]}" "${libraries[@]}" >"$build/compile.log" 2>&1; then
    grep -v "sorry: ifnone" "$build/compile.log" || true
    echo "xprop: 0 passed, 1 failed"
    exit 1
fi

# simulate, and pass only on a clean summary line
vvp -n "$build/xprop.vvp" | tee "$build/xprop.log"
if ! grep -Eq "^xprop: [0-9]+ passed, 0 failed$" "$build/xprop.log"; then
    exit 1
fi
