#!/usr/bin/env python3
"""Write designs/mda_top.json, designs/mda_channel.json and designs/mda_top_eco.json from the RTL tree."""
import json
import pathlib

root = pathlib.Path(__file__).resolve().parent.parent


def sources(*folders):
    packages = []
    modules = []
    for folder in folders:
        for path in sorted((root / folder).glob("*.sv")):
            text = path.read_text()
            name = str(path.relative_to(root))
            if text.lstrip().startswith("package") or "\npackage " in text:
                packages.append(name)
            else:
                modules.append(name)
    packages.sort(key=lambda name: name != "rtl/common/mda_pkg.sv")
    return packages + modules


bench_files = ["tb/axi_lite_master.sv", "tb/ts_driver.sv", "tb/result_monitor.sv", "tb/mda_top_tb.sv"]
bench_runs = ["workload", "sparse", "bins", "windows", "long_subgate", "resets", "dump", "collisions", "drops", "invalid", "ranges",
              "flat_counts"]
plusargs = [f"+test={run}" for run in bench_runs]
clocks = [
    {"port": "clk", "period_ns": 6.666, "target_ns": 6.666},
    {"port": "aclk", "period_ns": 13.332, "target_ns": 13.332},
]
common = {
    "inc": [],
    "reset": {"port": "rst_n", "active": "low", "sync": True},
    "more_resets": [{"port": "aresetn", "active": "low", "sync": True}],
    "spec": "doc/interface.rst",
    "model": "model/mda_model.py",
    "platform": "ihp-sg13g2",
    "goal": {"figure": None, "claimed": None},
    "lineage": {"kind": "own", "documents": []},
}

all_rtl = sources("rtl/common", "rtl/channel", "rtl/top")
top = {
    "top": "mda_top",
    "files": all_rtl,
    "clocks": clocks,
    "bench": {"top": "mda_top_tb", "files": bench_files, "inc": [], "data": ["tests/cases"], "plusargs": plusargs},
    "macros": ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist", "mda_channel"],
    "flow": {"config": "Makefile", "sdc": ["constraints/mda_top/func.sdc"]},
}
top.update(common)

# The partition has a bench of its own, which drives its ports directly
channel_rtl = sources("rtl/common", "rtl/channel")
channel_bench_files = ["tb/ts_driver.sv", "tb/hop_source.sv", "tb/hop_sink.sv", "tb/mda_channel_tb.sv"]
channel_bench_runs = ["workload", "sparse", "bins", "windows", "long_subgate", "resets", "dump", "commands", "hops",
                      "invalid", "ranges", "flat_counts"]
channel = {
    "top": "mda_channel",
    "files": channel_rtl,
    "clocks": clocks[:1],
    "bench": {"top": "mda_channel_tb", "files": channel_bench_files, "inc": [], "data": ["tests/cases"],
              "plusargs": [f"+test={run}" for run in channel_bench_runs]},
    "macros": ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"],
    "flow": {"config": "Makefile", "sdc": ["constraints/mda_channel/func.sdc"]},
}
channel.update(common)
channel.pop("more_resets")

# Release 1.1's top: the RTL and bench with the register file's error
# responses, as patched copies that make writes
# under build/mda_top_eco/src. The patched files are those that the patches
# in eco/slverr name.
eco_source = "build/mda_top_eco/src/"
eco_patched = sorted({line[6:].split()[0] for patch in sorted((root / "eco" / "slverr").glob("*.patch"))
                      for line in patch.read_text().splitlines() if line.startswith("+++ b/")})
eco_top = json.loads(json.dumps(top))
eco_top["files"] = [eco_source + name if name in eco_patched else name for name in all_rtl]
eco_top["bench"]["files"] = [eco_source + name if name in eco_patched else name for name in bench_files]

for name, design in (("mda_top", top), ("mda_channel", channel), ("mda_top_eco", eco_top)):
    path = root / "designs" / f"{name}.json"
    path.parent.mkdir(exist_ok=True)
    path.write_text(json.dumps(design, indent=2) + "\n")
    print(f"wrote {path.relative_to(root)}: {len(design['files'])} RTL files")
