# memc hand-off views

These files are generated. `make release-views` copied them from the build of commit 91a79108800a8ac5211f73bf27a7a7542e97bea0, after `make views` had written them in `build/views`. Every whole sign-off run compares them with the views that it has just built (`[[rebuilt]]` in `signoff/memc.toml`).

| file | view |
|---|---|
| `memc.lef` | abstract: outline, pins with their layers, obstructions on Metal1 to Metal5 and TopMetal1 over the whole outline |
| `memc_slow.lib` | timing model at 1.08 V, 125 C, with the slow corner's parasitics |
| `memc_typ.lib` | timing model at 1.20 V, 25 C, with the typical parasitics |
| `memc_fast.lib` | timing model at 1.32 V, -40 C, with the fast corner's parasitics |
| `memc_func.sdc` | constraints of mode `func` |
| `memc_shift.sdc` | constraints of mode `shift` |

The GDS, the scan-inserted netlist and the parasitics are not kept in the repository. `make views` builds them again from the same commit and prints these digests:

| file | SHA-256 |
|---|---|
| `memc.gds` | `d91e77d39c64d0711af9c261b1513f964b78ae62efac45fe364af907e010c85c` |
| `memc.v` | `1fa249f18062b1a76e915d27cf305609a05428be340d548f10365568369ef31e` |
| `memc_slow.spef` | `1d5ef0f77bfc66071ea2ec80d398c702420b3ee9d7b19e1dc0f83596e3ec35bd` |
| `memc_typ.spef` | `98f9343ffee5768176167d2809b3bdaaa8e68d700adbba61ca7c1193984950be` |
| `memc_fast.spef` | `7632998224adbd82d6a0f64473bee1167db4db591b7fd6bfc1c8de6fb951cabf` |
