import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
minimum_pct = float(sys.argv[2])
partition_path = sys.argv[3] if len(sys.argv) > 3 else None

# a flop counts as gated when a clock gate drives its clock pin, through
# buffers of the tree or directly; a partition instance counts all its flops
# behind its root gate, since only a gate's output reaches its clock port
def behind_gate(net):
    seen = 0
    while net is not None and seen < 64:
        seen += 1
        driver = None
        for term in net.getITerms():
            if term.isOutputSignal():
                driver = term
        if driver is None:
            return False
        master = driver.getInst().getMaster().getName()
        if master.startswith("ICG"):
            return True
        if not (master.startswith("BUF") or master.startswith("INV") or master.startswith("CKINV")):
            return False
        inputs = [term for term in driver.getInst().getITerms() if term.isInputSignal()]
        net = inputs[0].getNet() if inputs else None
    return False

flops = 0
gated = 0
for inst in block.getInsts():
    master = inst.getMaster()
    name = master.getName()
    if not (name.startswith("DFF") or name.startswith("SDF")):
        continue
    flops += 1
    clock = inst.findITerm("CLK")
    if clock is not None and behind_gate(clock.getNet()):
        gated += 1

print(f"{block.getName()}: {gated} of {flops} flops behind a register-group gate")

# partitions: every flop of a copy whose clock port is driven by a gate
if partition_path:
    partition_base = odb.dbDatabase.create()
    odb.read_db(partition_base, partition_path)
    partition = partition_base.getChip().getBlock()
    partition_flops = sum(1 for inst in partition.getInsts()
                          if inst.getMaster().getName().startswith(("DFF", "SDF")))
    for inst in block.getInsts():
        if inst.getMaster().getName() != partition.getName():
            continue
        flops += partition_flops
        clock = inst.findITerm("core_clk")
        if clock is not None and behind_gate(clock.getNet()):
            gated += partition_flops
        print(f"{inst.getName()}: {partition_flops} flops, root gate {'found' if behind_gate(clock.getNet()) else 'missing'}")

share = 100.0 * gated / flops if flops else 0.0
print(f"gated flops {gated} of {flops}, {share:.1f}% (at least {minimum_pct}%)")
sys.exit(0 if flops and share >= minimum_pct else 1)
