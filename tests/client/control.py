#!/usr/bin/env python3
# Bridge control command

import socket
import sys

if len(sys.argv) < 3:
    sys.exit("usage: control.py PORT COMMAND...")

link = socket.socket(socket.AF_INET, socket.SOCK_DGRAM)
link.settimeout(60)
link.sendto(" ".join(sys.argv[2:]).encode(), ("127.0.0.1", int(sys.argv[1])))
try:
    answer = link.recv(65536).decode()
except socket.timeout:
    sys.exit("control: no answer from the bridge")
print(answer)
sys.exit(0 if answer.startswith("ok") else 1)
