3a8d60623942673e4626527eca4ff36f18df88fadeb5338b08b6b18f01780c46  patch.txt
479d5483a2de2d15a37153698e92817ab75d87830c3769cf9ffeaffd0cf52c28  spares_used.txt
809da70d2fd453393209b4845b3d77142a7d7215e8aabca82a99aa1f0268157c  nets.txt
1712cfe23592560377e7246df143cb671d3e2e165bae8e8720cfc3be6427f115  patch.v
