import hashlib
import os
import subprocess
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    changed = subprocess.run(["git", "diff", "--quiet", "HEAD", "--"]).returncode != 0
    return head + ("-dirty" if changed else "")


# ARGUMENTS
# views folder, manifest file, then the final layout files the views were written from
views_dir, manifest, *layout = sys.argv[1:]
if not layout:
    sys.exit("views_manifest.py: no layout files given")

# MANIFEST
lines = [f"commit {commit()}"]
for path in layout:
    lines.append(f"layout {sha256(path)} {os.path.relpath(path)}")
names = sorted(name for name in os.listdir(views_dir)
               if name != os.path.basename(manifest) and os.path.isfile(os.path.join(views_dir, name)))
if not names:
    sys.exit(f"views_manifest.py: no views in {views_dir}")
for name in names:
    lines.append(f"view {sha256(os.path.join(views_dir, name))} {name}")
with open(manifest, "w") as stream:
    stream.write("\n".join(lines) + "\n")
print("\n".join(lines))
