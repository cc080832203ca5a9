# memc hand-off views

These files are generated. `make release-views` copied them from the build of commit 4038dbdf3ddb42a60a57f1651a3097b1e504c077, after `make views` had written them in `build/views`. Every whole sign-off run compares them with the views that it has just built (`[[rebuilt]]` in `signoff/memc.toml`).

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
| `memc.gds` | `0b410cf498188cae0cf2b9f444e3c8e4cc43194feb5ee58d6f17248e93043111` |
| `memc.v` | `18473db1add9c8d283f953c0651ba8f7a8dcfba840cad1b165f687d88035b69a` |
| `memc_slow.spef` | `a6a42712a84e90589702d2b2b878c9c29af7e878496103b5457b380cf81fdb02` |
| `memc_typ.spef` | `98b5b32ef0ff1fb30d8b5e6faace9351e792599895e738fad7002b57d63e295d` |
| `memc_fast.spef` | `ea7c25bfd2f06b364ad1e6fc0f085d13695100059eb195ade7aaf4c2a612fac0` |
