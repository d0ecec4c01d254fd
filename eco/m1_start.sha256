# sha256 of the final drop's routed DEF (build/final_drop/final/drsd.def) as the release 1.1 build made it
18cd671277c319b557712369403042672e47f537225456ef3f9383a2fd18b548
