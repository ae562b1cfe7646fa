# Flat session log for the own checks' judges

import argparse

parser = argparse.ArgumentParser(description='Write a complete flat session log, good unless a flaw is named')
parser.add_argument('log')
parser.add_argument('--late-sram', action='store_true', help='one SRAM 10 ps ahead of its bank')
parser.add_argument('--wide-skew', action='store_true', help='150 ps between the flip-flops')
parser.add_argument('--open-endpoint', action='store_true', help='an unconstrained endpoint that nothing explains')
options = parser.parse_args()

lines = [
    'session corner=slow mode=func sdc=constraints/dir_slice/func.sdc stepping=A0',
    'inputs top_netlist=top.v bank_netlist=bank.v top_spef=top.spef bank_spef=bank.spef',
    'design banks=8 instances=295312 link_s=7',
    'parasitics unannotated=0 floating=0 partial=0 not_found=0 warnings=0',
    'constraints clock_gates_opened=0 sdc_s=200',
    'setup wns=12.5 tns=0.0 violators=0',
    'hold wns=3.1 tns=0.0 violators=0',
    'bounded_endpoint pin=slice_number[0]$_DFF_P_/D start=slice_id[0] slack=850.2',
]

# Leave one endpoint unexplained, or account for every one
if options.open_endpoint:
    lines.append('unconstrained_endpoints pins=u_csr/ecc_index_landed[45]$_DFF_P_/D')
    lines.append('endpoints unconstrained=1 constant=0 bounded=1 unclocked=0 timed=72975')
else:
    lines.append('endpoints unconstrained=0 constant=0 bounded=1 unclocked=0 timed=72975')

# Spread the flip-flops around a mean of 300 ps in every bank
latest = 400.0 if options.wide_skew else 320.0
lines.append(f'skew clock=core_clk flip_flops=31771 top=8195 banks=23576 unclocked=0 min=250.0 max={latest:.1f} '
             f'spread={latest - 250:.1f} earliest=u_bank_0/a$_DFF_P_/CLK latest=u_egress/b$_DFF_P_/CLK')
for bank in range(8):
    lines.append(f'bank_clock bank=u_bank_{bank} flip_flops=2947 mean=300.0')

# Put every SRAM 50 ps ahead of its bank, but for the late one
for bank in range(8):
    for sram in range(6):
        latency = 290.0 if options.late_sram and (bank, sram) == (3, 2) else 250.0
        lines.append(f'sram_clock sram=u_bank_{bank}/u_array/u_sram_{sram}/u_macro bank=u_bank_{bank} '
                     f'latency={latency:.1f}')

lines += [
    'clock_pin slew=48.0 pin=c/A',
    'clock_transition pins=44626 worst=48.0 worst_pin=c/A limit=70.0 over_limit=0 target=50.0 over_target=0',
    'done seconds=300',
]
with open(options.log, 'w') as log:
    log.write(''.join(f'own_flat: {line}\n' for line in lines))
print(f'own_flat_case: wrote {options.log}')
