# Kit cell models and simulator runs for the checks

import glob
import os
import re
import shlex
import subprocess
import sys

KIT_MODELS = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
THRESHOLDS = ("R", "L", "SL")

# Clock-to-output delay given to every flop and latch, in the models' 1 ns unit
SEQUENTIAL_DELAY = "0.01"


def kit_cell_models(build_dir):
    """Write run-time copies of the kit's RVT cell models under each threshold's name."""
    sources = [path for path in sorted(glob.glob(os.path.join(KIT_MODELS, "*.v")))
               if os.path.basename(path) != "dff.v"]
    if not sources:
        raise FileNotFoundError(f"no cell models in {KIT_MODELS}")
    os.makedirs(build_dir, exist_ok=True)

    # Keep the shared primitives once
    primitives, bodies = [], []
    for path in sources:
        with open(path) as handle:
            text = handle.read()
        found = re.findall(r"`ifdef\s+_udp_def_\w+.*?endprimitive\s*`endif", text, flags=re.S)
        primitives.extend(found)
        for block in found:
            text = text.replace(block, "")
        bodies.append(text)

    # Drop timing checks. Their delayed copies of the inputs are then driven directly, since
    # only a simulator that honours the checks would drive them.
    def untimed(text):
        text = re.sub(r"\bspecify\b.*?\bendspecify\b", "", text, flags=re.S)

        def direct(match):
            module = match.group(0)
            inputs = set()
            for declaration in re.findall(r"^\s*input\s+([^;]*);", module, flags=re.M):
                inputs.update(name.strip() for name in declaration.split(","))
            assigns = "".join(f"\tassign delayed_{name} = {name};\n" for name in sorted(inputs)
                              if re.search(rf"\bdelayed_{name}\b", module))
            return module[:-len("endmodule")] + assigns + "endmodule"
        return re.sub(r"module\s+\w+.*?endmodule", direct, text, flags=re.S)

    # Delay the outputs of flops and latches. The zero-delay clock tree reaches its leaves in
    # different delta cycles, and a leaf clocked late would otherwise take its neighbour's new value.
    def delayed_outputs(text):
        def delay_module(match):
            module = match.group(0)
            if re.match(r"module\s+(DFF|SDF|DHL|DLL)", module):
                module = re.sub(r"^(\s*)buf\s*\(", rf"\1buf #({SEQUENTIAL_DELAY}) (", module, flags=re.M)
            return module
        return re.sub(r"module\s+\w+.*?endmodule", delay_module, text, flags=re.S)

    paths = []
    primitive_path = os.path.join(build_dir, "kit_primitives.v")
    with open(primitive_path, "w") as handle:
        handle.write("`timescale 1ns/10ps\n" + "\n".join(primitives) + "\n")
    paths.append(primitive_path)
    common = delayed_outputs(untimed("\n".join(bodies)))
    for threshold in THRESHOLDS:
        path = os.path.join(build_dir, f"kit_cells_{threshold}.v")
        with open(path, "w") as handle:
            handle.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{threshold}", common))
        paths.append(path)
    return paths


def output_pins(model_paths):
    """Map each module of the model files to its output ports."""
    outputs = {}
    for path in model_paths:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*", "", handle.read())
        for module in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            names = set()
            for declaration in re.finditer(r"\boutput\s+(?:wire\s+|reg\s+|logic\s+)*(?:\[[^\]]*\]\s*)?([A-Za-z_]\w*(?:\s*,\s*[A-Za-z_]\w*)*)",
                                           module.group(2)):
                names.update(name.strip() for name in declaration.group(1).split(",")
                             if name.strip() not in ("input", "output", "inout"))
            outputs[module.group(1)] = names
    return outputs


def run(files, top, build_dir, log_path, prefix):
    """Compile and run a bench, echoing its own lines, and return (status, output lines)."""
    os.makedirs(build_dir, exist_ok=True)
    file_list = os.path.join(build_dir, f"{top}.f")
    with open(file_list, "w") as handle:
        for path in files:
            if path.startswith("+incdir+"):
                handle.write(path + "\n")
            else:
                handle.write(os.path.abspath(path) + "\n")

    # Take the simulator's command line from the environment, with {files}, {top} and {build}
    # in place of the file list, the top module and the work folder, or else run Icarus Verilog
    template = os.environ.get("CHECK_SIMULATOR", "").strip()
    if template:
        if "{files}" not in template:
            raise ValueError("CHECK_SIMULATOR has no {files}")
        commands = [template.format(files=shlex.quote(file_list), top=top, build=shlex.quote(build_dir))]
    else:
        image = os.path.join(build_dir, f"{top}.vvp")
        commands = [
            f"iverilog -g2012 -s {top} -o {shlex.quote(image)} -f {shlex.quote(file_list)}",
            f"vvp -n {shlex.quote(image)}",
        ]

    output = []
    errors = 0
    with open(log_path, "w") as log:
        for command in commands:
            print(f"{prefix}: running {command}")
            sys.stdout.flush()
            log.write(f"$ {command}\n")
            process = subprocess.Popen(command, shell=True, cwd=build_dir, stdout=subprocess.PIPE,
                                       stderr=subprocess.STDOUT, text=True, errors="replace")
            for line in process.stdout:
                log.write(line)
                output.append(line.rstrip("\n"))
                if line.startswith(prefix) or ("rror" in line and errors < 20):
                    errors += "rror" in line
                    print(line, end="")
                    sys.stdout.flush()
            status = process.wait()
            if status != 0:
                if errors == 0:
                    for line in output[-10:]:
                        print(f"    {line}")
                return status, output
    return 0, output
