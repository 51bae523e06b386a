# Write-ahead-log reference model
