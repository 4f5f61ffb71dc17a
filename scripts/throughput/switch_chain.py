# Exact saturation throughput of a slotted N x N switch with one head-of-line
# request per input and uniform destinations (Markov chain over head vectors).
import itertools, sys
from fractions import Fraction
import numpy as np

N = int(sys.argv[1]) if len(sys.argv) > 1 else 4
states = list(itertools.product(range(N), repeat=N))
index = {s: i for i, s in enumerate(states)}
P = np.zeros((len(states), len(states)))
served_of = np.zeros(len(states))
for s in states:
    i = index[s]
    groups = {}
    for port, d in enumerate(s):
        groups.setdefault(d, []).append(port)
    served_of[i] = len(groups)
    # one winner per output, chosen uniformly; winners get a fresh uniform destination
    choices = [g for g in groups.values()]
    weight = 1.0
    for g in choices:
        weight /= len(g)
    for winners in itertools.product(*choices):
        for fresh in itertools.product(range(N), repeat=len(winners)):
            t = list(s)
            for w, d in zip(winners, fresh):
                t[w] = d
            P[i, index[tuple(t)]] += weight / N ** len(winners)
w, v = np.linalg.eig(P.T)
pi = np.real(v[:, np.argmin(abs(w - 1))])
pi = pi / pi.sum()
per_output = float(pi @ served_of) / N
print(f"N={N} saturation throughput per output and slot {per_output:.5f}")
hist = np.zeros(N + 1)
for s in states:
    hist[len(set(s))] += pi[index[s]]
print("distribution of outputs served per slot", " ".join(f"{x:.4f}" for x in hist))
