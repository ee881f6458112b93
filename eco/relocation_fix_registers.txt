u_core.u_engine.u_relocation.owner_s3[*]$_DFF_PP0_
