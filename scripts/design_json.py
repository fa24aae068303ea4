#!/usr/bin/env python3
"""Write designs/mda_top.json, designs/mda_channel.json and designs/mda_top_eco.json from the RTL tree,
and designs/mda3_top.json and designs/mda3_channel.json from the derived tree that mda3/derive.sh writes."""
import filecmp
import json
import pathlib
import subprocess
import tempfile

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

# MDA3: the derived tree's copy of every file that differs from release
# 1.x's, else the original path. A fresh derivation decides which files
# differ, so the lists follow the patches in mda3/.
mda3_source = "build/mda3/src/"
mda3_names = (("mda3_channel", "mda_channel"), ("mda3_top", "mda_top"))


def original_of(name):
    for derived, release in mda3_names:
        name = name.replace(derived, release)
    return name


with tempfile.TemporaryDirectory() as scratch:
    derived = pathlib.Path(scratch) / "src"
    subprocess.run([str(root / "mda3" / "derive.sh"), str(derived)], cwd=root, check=True)

    def mda3_path(name):
        original = root / original_of(name)
        if original.is_file() and filecmp.cmp(original, derived / name, shallow=False):
            return original_of(name)
        return mda3_source + name

    def mda3_sources(*folders):
        found = []
        for folder in folders:
            for path in sorted((derived / folder).glob("*.sv")):
                text = path.read_text()
                found.append((str(path.relative_to(derived)), text.lstrip().startswith("package") or "\npackage " in text))
        packages = sorted((name for name, package in found if package), key=lambda name: name != "rtl/common/mda_pkg.sv")
        return [mda3_path(name) for name in packages] + [mda3_path(name) for name, package in found if not package]

    mda3_cases = "tests/cases/mda3"
    mda3_top = json.loads(json.dumps(top))
    mda3_top.update(top="mda3_top", files=mda3_sources("rtl/common", "rtl/channel", "rtl/top"))
    mda3_top["bench"].update(top="mda3_top_tb", inc=["tb"], data=[mda3_cases],
                             files=[mda3_path(name.replace("mda_top", "mda3_top")) for name in bench_files],
                             plusargs=[f"+test={run} +cases={mda3_cases}" for run in bench_runs])
    mda3_top["macros"] = top["macros"][:2] + ["mda3_channel"]
    mda3_top["flow"] = {"config": "Makefile", "sdc": [mda3_source + "constraints/mda3_top/func.sdc"]}

    mda3_channel = json.loads(json.dumps(channel))
    mda3_channel.update(top="mda3_channel", files=mda3_sources("rtl/common", "rtl/channel"))
    mda3_channel["bench"].update(top="mda3_channel_tb", inc=["tb"], data=[mda3_cases],
                                 files=[mda3_path(name.replace("mda_channel", "mda3_channel")) for name in channel_bench_files],
                                 plusargs=[f"+test={run} +cases={mda3_cases}" for run in channel_bench_runs])
    mda3_channel["flow"] = {"config": "Makefile", "sdc": [mda3_source + "constraints/mda3_channel/func.sdc"]}

for name, design in (("mda_top", top), ("mda_channel", channel), ("mda_top_eco", eco_top), ("mda3_top", mda3_top),
                     ("mda3_channel", mda3_channel)):
    path = root / "designs" / f"{name}.json"
    path.parent.mkdir(exist_ok=True)
    path.write_text(json.dumps(design, indent=2) + "\n")
    print(f"wrote {path.relative_to(root)}: {len(design['files'])} RTL files")
