#!/usr/bin/env python3
# ============================================================================
# proof_model.py: single-clock proof model of the elaborated RTL
# ============================================================================
"""Rewrites a Yosys JSON netlist for a proof on clk_core alone.

Each clock gate becomes the enable of the flip-flops that it clocks, which is
its function at the clock edge. The clk_cfg flip-flops and the SRAM read data
become free inputs, so the proof holds for any register port and memory
behaviour. Only the checks of the property files are kept.

Usage: proof_model.py IN.json OUT.json TOP
"""

import json
import sys

source, target, top = sys.argv[1:4]
design = json.load(open(source))
module = design['modules'][top]
cells = module['cells']
ports = module['ports']
clock = ports['clk_core' if 'clk_core' in ports else 'clk']['bits'][0]
config_clock = ports['clk_cfg']['bits'][0] if 'clk_cfg' in ports else None
flip_flops = ('$dff', '$adff', '$aldff', '$dffe')


# ---------------------------------------------------------------- net numbers
def highest_bit(value):
    if isinstance(value, dict):
        return max((highest_bit(item) for item in value.values()), default=0)
    if isinstance(value, list):
        return max((highest_bit(item) for item in value), default=0)
    return value if isinstance(value, int) else 0


next_bit = max(highest_bit(module['netnames']), highest_bit(cells), highest_bit(ports)) + 1


# ---------------------------------------------------------------- clock gates
# The gated clock stands for CLK at the edges where ENA or SE was high.
enables = {}
for name, cell in list(cells.items()):
    if cell['type'] != 'ICGx2_ASAP7_75t_L':
        continue
    connections = cell['connections']
    if connections['CLK'] != [clock]:
        sys.exit(f'clock gate {name} is not on {top} clk_core')
    cells[name + '.enable'] = {
        'hide_name': 1,
        'type': '$or',
        'parameters': {'A_SIGNED': 0, 'B_SIGNED': 0, 'A_WIDTH': 1, 'B_WIDTH': 1, 'Y_WIDTH': 1},
        'attributes': {},
        'port_directions': {'A': 'input', 'B': 'input', 'Y': 'output'},
        'connections': {'A': connections['ENA'], 'B': connections['SE'], 'Y': [next_bit]},
    }
    enables[connections['GCLK'][0]] = next_bit
    next_bit += 1
    del cells[name]

# ---------------------------------------------------------------- cells
free_inputs = 0
for name, cell in list(cells.items()):
    kind = cell['type']
    connections = cell.get('connections', {})
    if kind in flip_flops and connections['CLK'][0] in enables:
        if kind != '$dff':
            sys.exit(f'gated flip-flop {name} is {kind}, not $dff')
        cell['type'] = '$dffe'
        cell['parameters']['EN_POLARITY'] = 1
        cell['port_directions']['EN'] = 'input'
        connections['EN'] = [enables[connections['CLK'][0]]]
        connections['CLK'] = [clock]
    elif kind in flip_flops and connections['CLK'][0] == config_clock:
        free_inputs += 1
        ports[f'free_config_{free_inputs}'] = {'direction': 'input', 'bits': connections['Q']}
        del cells[name]
    elif kind == 'fakeram7_256x256':
        free_inputs += 1
        ports[f'free_sram_{free_inputs}'] = {'direction': 'input', 'bits': connections['rd_out']}
        del cells[name]
    elif kind == '$check' and 'tests/invariants/' not in cell['attributes'].get('src', ''):
        del cells[name]
    elif kind.startswith('$') and 'CLK' in connections and connections['CLK'][0] not in (clock, 'x'):
        sys.exit(f'{name} ({kind}) has a clock other than clk_core')

checks = [cell for cell in cells.values() if cell['type'] == '$check']
if not any(cell['parameters']['FLAVOR'] == 'assert' for cell in checks):
    sys.exit('no property left in the model')
json.dump(design, open(target, 'w'))
print(f'{top}: {len(enables)} clock gates as enables, {free_inputs} free registers and SRAM outputs, '
      f'{len(checks)} checks')
