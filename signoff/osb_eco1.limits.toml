include = "signoff/osb.limits.toml"
