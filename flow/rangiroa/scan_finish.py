import json
import os

import odb
from openroad import Design, Tech

# PARTITION SCAN INPUTS
# In the RTL each scan input of corr is an ADC pad gated by test_mode. The
# stitcher starts a chip chain at that gate and ends it on corr's pin, which
# would leave the pin driven by a flop outside test mode. Each chain's last
# flop therefore reaches corr through a copy of the same gate, so corr sees
# the RTL's value (0) outside test mode.
tech = Tech()
design = Design(tech)
build = os.environ["BUILD_DIR"]
design.readDb(f"{build}/gpl.odb")
block = design.getBlock()
test_pad = os.environ["SCAN_TEST_PAD"]


def inputs_of(inst):
    return [iterm for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet() is not None]


def output_of(inst):
    return [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()][0]


def source_pad(net):
    """The pad behind a net, through single-input cells, if any."""
    while net is not None:
        driver = net.getFirstOutput()
        if driver is None:
            return None
        inst = driver.getInst()
        if inst.getMaster().isPad():
            return inst.getName()
        inputs = inputs_of(inst)
        if len(inputs) != 1:
            return None
        net = inputs[0].getNet()
    return None


with open(f"{build}/scan_chains.json") as handle:
    chains = {entry["chain"]: entry for entry in json.load(handle)}
by_name = {inst.getName().replace("\\", ""): inst for inst in block.getInsts()}
partition = block.findInst(os.environ["SCAN_PARTITION"])
added = 0
for chain in range(int(os.environ["SCAN_CHAINS"])):
    pin = partition.findITerm(f"scan_in[{chain}]")
    tail_net = pin.getNet()
    driver = tail_net.getFirstOutput()
    if driver is None or not driver.getInst().getMaster().getName().startswith("sg13g2_sdf"):
        raise SystemExit(f"scan: corr scan_in[{chain}] is not driven by a chain's last flop")

    # The gate behind the chain's head, through inverters and buffers
    net = by_name[chains[chain]["first"]].findITerm("SCD").getNet()
    path = []
    while True:
        head_driver = net.getFirstOutput()
        if head_driver is None:
            raise SystemExit(f"scan: the head of chain {chain} has no driver")
        inst = head_driver.getInst()
        inputs = inputs_of(inst)
        if len(inputs) != 1:
            break
        path.append(inst)
        net = inputs[0].getNet()
    gate = inst
    data = [iterm for iterm in inputs if source_pad(iterm.getNet()) not in (None, test_pad)]
    if len(data) != 1:
        raise SystemExit(f"scan: the gate {gate.getName()} of chain {chain} has no single pad input")

    # Its copy takes the last flop in place of the pad
    x, y = pin.getAvgXY()[1:]
    previous = tail_net
    for index, original in enumerate([gate] + list(reversed(path))):
        copy = odb.dbInst_create(block, original.getMaster(), f"scan_tail_gate_{chain}_{index}")
        for iterm in inputs_of(original):
            source = previous if (original is not gate or iterm.getMTerm().getName() == data[0].getMTerm().getName()) else iterm.getNet()
            copy.findITerm(iterm.getMTerm().getName()).connect(source)
        previous = odb.dbNet_create(block, f"scan_tail_{chain}_{index}")
        output_of(copy).connect(previous)
        for iterm in copy.getITerms():
            kind = iterm.getSigType()
            if kind in ("POWER", "GROUND"):
                iterm.connect(block.findNet("VDD" if kind == "POWER" else "VSS"))
        copy.setLocation(int(x), int(y))
        copy.setPlacementStatus("PLACED")
        added += 1
    pin.disconnect()
    pin.connect(previous)

print(f"scan: {added} gate cells put between the chains' last flops and corr")
design.writeDb(f"{build}/gpl.odb.tmp")
os.replace(f"{build}/gpl.odb.tmp", f"{build}/gpl.odb")
