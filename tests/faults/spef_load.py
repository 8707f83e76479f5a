import os
import sys

path, instance, pin, added_pf = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])

# The net on one register pin gets a long wire's capacitance at its driver.
wanted = None
block = []
found = 0
new = path + ".new"
with open(path) as spef, open(new, "w") as out:
    for line in spef:
        if wanted is None and line.startswith("*") and not line.startswith("*D_NET"):
            words = line.split()
            if len(words) == 2 and words[1].replace("\\", "") == instance:
                wanted = f"{words[0]}:{pin}"
        if line.startswith("*D_NET"):
            block = [line]
            continue
        if block:
            block.append(line)
            if line.startswith("*END"):
                if any(entry.split()[1:2] == [wanted] for entry in block if entry.startswith("*I ")):
                    head = block[0].split()
                    block[0] = f"{head[0]} {head[1]} {float(head[2]) + added_pf:g}\n"
                    first = block.index("*CAP\n") + 1
                    words = block[first].split()
                    words[-1] = f"{float(words[-1]) + added_pf:g}"
                    block[first] = " ".join(words) + "\n"
                    found += 1
                out.writelines(block)
                block = []
            continue
        out.write(line)
if found != 1:
    os.remove(new)
    sys.exit(f"{found} nets of {path} reach {instance} {pin}")
os.replace(new, path)
print(f"{added_pf} pF added to the net on {instance} {pin} in {path}")
