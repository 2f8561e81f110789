#!/bin/sh
# Writes the kit's cell models for Poppy in the netlists' threshold flavours into a folder.
# Usage: tools/kit_cells.sh DIR     writes DIR/cells_L.v and DIR/cells_SL.v
set -u
cd "$(dirname "$0")/.."
cells=${1:?usage: tools/kit_cells.sh DIR}
kit=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
mkdir -p "$cells"

# The kit's models are RVT only, so each flavour gets a renamed copy. The UDPs go into the
# first copy alone, and cells that the project models itself are left out.
# shellcheck disable=SC2046
own_cells=$(sed -n 's/^[[:space:]]*module[[:space:]]\{1,\}\([A-Za-z0-9_]*\).*/\1/p' $(cat rtl/models.f) | tr '\n' ' ')
for flavour in L SL; do
  keep_primitives=0
  [ "$flavour" = L ] && keep_primitives=1
  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$kit"/verilog/stdcell/asap7sc7p5t_*.v |
    awk -v own="$own_cells" -v keep_primitives=$keep_primitives '
      BEGIN { split(own, names, " "); for (i in names) skip_module[names[i]] = 1 }
      /^primitive/ && !keep_primitives { dropping = 1 }
      /^module/ { name = $2; sub(/\(.*/, "", name); if (name in skip_module) dropping = 1 }
      !dropping { print }
      /^endprimitive|^endmodule/ { dropping = 0 }
    ' > "$cells/cells_$flavour.v" || exit 1
  [ -s "$cells/cells_$flavour.v" ] || { echo "kit cells: no models written for $flavour"; exit 1; }
done
