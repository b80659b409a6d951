include = "signoff/rxchan.limits.toml"
design  = "designs/rxchan.json"
