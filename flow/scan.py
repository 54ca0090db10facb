import os

import odb
from openroad import Design, Tech

top = os.environ["DESIGN"]
level_dir = os.environ["LEVEL_DIR"]

tech = Tech()
for lef in os.environ["LEF_FILES"].split():
    tech.readLef(lef)
for liberty in os.environ["LIBERTY"].split():
    tech.readLiberty(liberty)

design = Design(tech)
design.readVerilog(f"{level_dir}/synth.v")
design.link(top)
block = design.getBlock()
db = tech.getDB()

scan_enable = block.findBTerm("scan_en").getNet()
test_mode = block.findBTerm("test_mode").getNet()

# scan_replace crashes on this kit, so each DFFHQNx1 is rebuilt as an SDFHx1
# of the same name and threshold flavor, with SE on scan_en
swapped = 0
for inst in list(block.getInsts()):
    master = inst.getMaster()
    if not master.getName().startswith("DFFHQNx1_"):
        continue
    scan_master = db.findMaster(master.getName().replace("DFFHQNx1_", "SDFHx1_"))
    name = inst.getName()
    nets = {}
    for iterm in inst.getITerms():
        if iterm.getNet() is not None and iterm.getSigType() not in ("POWER", "GROUND"):
            nets[iterm.getMTerm().getName()] = iterm.getNet()
    odb.dbInst_destroy(inst)
    scan_flop = odb.dbInst_create(block, scan_master, name)
    for pin, net in nets.items():
        scan_flop.findITerm(pin).connect(net)
    scan_flop.findITerm("SE").connect(scan_enable)
    swapped += 1

left = [i.getName() for i in block.getInsts()
        if i.getMaster().isCore() and i.getMaster().isSequential()
        and not i.getMaster().getName().startswith(("SDFH", "ICG"))]
if left:
    raise SystemExit(f"flops without a scan twin: {' '.join(left[:10])}")


def tied_off(net):
    if net is None:
        return True
    drivers = [iterm.getInst().getMaster().getName() for iterm in net.getITerms() if iterm.isOutputSignal()]
    return not net.getBTerms() and all(name.startswith(("TIELO", "TIEHI")) for name in drivers)


# synthesis tied the test enable of every inferred clock gate low. It goes to
# test_mode so that the gates are open in test mode, and the gates that the RTL
# instantiates keep their own.
tied = 0
for inst in block.getInsts():
    if not inst.getMaster().getName().startswith("ICG"):
        continue
    enable = inst.findITerm("SE")
    if not tied_off(enable.getNet()):
        continue
    if enable.getNet() is not None:
        enable.disconnect()
    enable.connect(test_mode)
    tied += 1

# drop tie cells left without loads
for inst in list(block.getInsts()):
    if not inst.getMaster().getName().startswith(("TIELO", "TIEHI")):
        continue
    output = [t for t in inst.getITerms() if t.isOutputSignal()][0]
    net = output.getNet()
    if net is None or len(net.getITerms()) + len(net.getBTerms()) == 1:
        odb.dbInst_destroy(inst)
        if net is not None and len(net.getITerms()) == 0 and len(net.getBTerms()) == 0:
            odb.dbNet_destroy(net)

print(f"scan flops {swapped}, clock gates on test_mode {tied}")
design.writeDb(f"{level_dir}/scan.odb")
